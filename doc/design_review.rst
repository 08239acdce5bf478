Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
worked from the requirements and the plan alone. A second reading of the plan
against the requirements added the cases R1 to R4, our own model and
placement runs found W1 to W3, and reading the second full pass to a GDS
found L1 to L15, the fourth pass L16 to L18, the fifth L19 to L22, the
sixth L23 to L26, the seventh L27, the eighth L28, the ninth L29 to L32,
the tenth L33 and L34, the eleventh L35 to L39, reading the MBIST entry
and the status crossing of the signed-off block L40 and L41, the layout run
of that repair L42, reading the reset and settings rules against the RTL
L43 and L44, and the ECO of that layout L45. Each row gives the failing case,
its severity, what we changed (or why nothing), and the test or run that covers it. Bench runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With the bank taken from the lowest word-address bit, both words of a
       butterfly pair fall in one bank at word distances 16, 8, 4 and 2, so a
       transform takes 160 cycles and a block about 1,660.
     - high
     - Bank is the XOR of all five word-address bits, address ``w[4:1]`` inside
       the bank.
     - ``model/schedule.py`` asserts that no cycle asks one bank twice and shows
       the low-bit rule failing; ``workload`` prints ``block_cycles``.
   * - DR2
     - The in-place engine gives bit-reversed output, and nothing reorders
       between the constraint IFFT and FFT, so F would transform a shuffled
       gradient.
     - high
     - Stage order per transform: C runs natural in, bit-reversed out; F runs
       bit-reversed in, natural out, and zeroes the tail at its first read.
     - ``model/test_model.py`` checks every transform kind against a plain DFT;
       every bench run compares outputs bit-exactly with adaptation on.
   * - DR3
     - Halving per stage bounds magnitude, not parts. A packed point with both
       parts at 32,767 reaches 39,553 after one butterfly and wraps.
     - high
     - Writer constant of 16,384, error parts at most 16,384, replica and
       gradient parts clipped to 13 bits before packing, saturating round and
       scale in every butterfly.
     - ``full_scale``.
   * - DR4
     - Both crossbar ports are busy on every cycle of a group, so the bin
       processor and subtractor have no path to the banks.
     - medium
     - A third 64-bit read port from the bank capture registers, and aux
       writes into free bank cycles, butterflies first.
     - ``workload`` (bit-exact, ``block_cycles`` at most 1,280).
   * - DR5
     - After reset the weights are unwritten and a phantom block is updated.
       MBIST during traffic overwrites live state. A reset of one domain leaves
       the ring and the core with different settings.
     - high
     - Start-up after every core reset and MBIST exit zeroes the weights, marks
       blocks in flight invalid and reloads the settings. The ring sends its set
       after its own reset. Settings apply with the pipeline drained. MBIST
       starts only when drained.
     - ``core_reset``, ``ring_reset``, ``both_resets``, ``mbist``,
       ``freeze_resets``; gate-level runs from random and all-ones starts.
   * - DR6
     - A registered ``cs_ready`` loses one corrected sample and repeats another
       at every stall.
     - high
     - ``cs_ready`` drives the output register's load enable directly. The
       inbound ports register their ready behind two-entry skid buffers.
     - ``stalls``.
   * - DR7
     - A core reset alone zeroes the pass-through bus and drops handshake
       outputs between clock edges.
     - high
     - The pass-through registers have no reset. Both resets are synchronized
       for assertion and release.
     - ``core_reset`` checks ``pt_out`` against ``pt_in`` on every cycle.
   * - DR8
     - The one-block-late update is stable only for step times bin power below
       one, and a constant or period-4 pattern on four writers raises a bin's
       power up to 256 times.
     - medium
     - The step register clamps to the largest stable step, derived in the
       specification.
     - Long model run in ``model/test_model.py``; ``max_step``.
   * - DR9
     - Macro input hold is 1.06 ns slow and 0.41 ns fast. A 0.4 ns clock
       advance leaves about -0.47 ns of hold slack on some 900 pins.
     - high
     - Macro clock pins off the trunk, about 0.9 ns early at the slow corner,
       or delay cells at the pin edges.
     - Sign-off hold at the slow and fast corners in every mode.
   * - DR10
     - The size table was low: the engine and the bin processor each hold
       eight 16x16 multipliers.
     - medium
     - Channel B at about 250 um; the three-multiplication complex product if
       the first synthesis confirms the excess.
     - Cell counts of the first synthesis and of placement in ``runs/``.
   * - DR11
     - Three butterflies need three words a cycle from one bank pair.
     - medium
     - ``BUTTERFLIES`` takes 1 or 2.
     - Trial synthesis record in ``runs/``.
   * - DR12
     - The paths were called 64-tap, but the constraint keeps 32 taps.
     - low
     - Corrected to 32 taps.
     - Specification and model.
   * - R1
     - Rounding in the constraint loop leaves a small random term in the
       weights' tail (taps 32 to 63) at every update, and nothing pulls it
       back, so the tail random-walks over hours of operation.
     - medium
     - Open. The drift is measured with the model and stated in the
       specification.
     - Model run in ``model/test_model.py`` (figures in the specification).
   * - R2
     - MBIST or a core reset while the writer and read streams have unequal
       accepted counts leaves them misaligned for good.
     - high
     - Before MBIST the framer accepts only on the lagging port until the
       counts are equal and then drops the partial block. After a core reset
       both sources must restart at the same sample time (interface
       specification).
     - ``mbist_align``, ``core_reset``.
   * - R3
     - Hold between core and ring registers in the scan capture cycle is never
       timed, because func treats the crossing as asynchronous and shift holds
       ``scan_en`` at 1.
     - medium
     - Shift mode sets only ``test_mode`` by case analysis, so capture paths,
       the core-ring crossings included, are timed at 40 ns with hold.
     - Sign-off timing in ``shift`` at both corners.
   * - R4
     - The settings that the ring re-sends after MBIST or a core reset can
       carry the MBIST start again and restart it.
     - medium
     - MBIST start is a one-time command, cleared by the ring once
       acknowledged. The core honours it only while it already holds a full
       set, so a core reset cancels it.
     - ``mbist`` (core reset after a completed MBIST).
   * - W1
     - With half-up rounding every constrained gradient carries a small bias,
       and the weights move steadily: the tail energy grew as the square of
       the block count and an adapted canceller degraded again after about
       1,000 blocks.
     - high
     - Every rounding goes to nearest with ties to even, and the gradient
       shift is 2, so the gradient stands 64 times above the loop's rounding
       noise.
     - ``model/test_model.py --adapt`` and ``--tail`` (``runs/001_model_numerics.rst``).
   * - W2
     - The replica is clipped to 13 bits and then divided by 64 twice (IFFT
       and output shift 6), so a DC crosstalk above about 2 LSB per writer
       cannot be cancelled and the weights run to saturation.
     - high
     - Output shift 2, which allows a DC gain of 32 LSB per writer; the step
       bound moves to 22.
     - ``full_scale``, ``max_step`` and the model's step-bound test.
   * - W3
     - A bank client's grant crossed the floor and came back in one cycle
       (client request register, engine arbiter, client next-request logic),
       1.05 ns short after placement.
     - medium
     - Each client enters a two-entry queue in the engine with a registered
       ready.
     - Placement timing (``runs/003_placement_timing.rst``) and every bench
       run.
   * - L1
     - Nets between bands crossed the macro rows. The global router gave 177
       nets a straight route over a row (916 gcells of zero capacity, 413
       overflow), and the detailed router left 521 Metal4 shorts with the SRAM
       supply pins, with 37 DRC faults and 2 LVS shorts after them.
     - high
     - Units fenced into their bands during global placement, a buffer in the
       spine for every band group of a net that still crosses, and a clock
       tree built band by band (L3). A routing obstruction over the macros
       changed nothing, because the abstracts already give no capacity there.
     - Global route overflow and router violations of the third pass
       (``runs/008_third_pass.rst``); sign-off ``routing``, ``drc``, ``lvs``.
   * - L2
     - The east macro column sat off the track pitch, and the ECO's route
       stopped on off-grid access to SRAM and block pins (DRT-1010).
     - medium
     - Every macro origin on the 0.48 um track pitch, checked by
       ``make check-floorplan``. The kit's SRAM pins stand on an irregular
       pitch, so at most about 15% of them can sit on a track whatever the
       offset. The DRT-1010 came from extracting parasitics in the ECO's own
       session, which rewrote the router's wires; the extraction now runs in
       a session of its own.
     - ``make check-floorplan``; the ECO stage of the third pass.
   * - L3
     - The stock tree builder worked over all sinks and drew clock nets across
       the macro rows (208 clock nets among the overflowed gcells).
     - high
     - Entry buffer, trunk in the spine, one driver for each band, a tree per
       band and per clock gate, band latencies balanced by delay buffers, each
       SRAM's clock from a trunk net of its own band at the 0.9 ns advance.
     - Per-band arrivals in the clock tree stage's log, sign-off ``clocks``
       and ``slack``.
   * - L4
     - Setup -0.664 ns at the slow corner from bank read registers at the far
       pins of TB2 into the crossbar's butterfly sums.
     - high
     - The banks' read capture registers stand in a block at the spine end of
       their macro; the macro's clock advance leaves the time for the wire
       from DOUT.
     - Sign-off ``slack``.
   * - L5
     - Shift hold -0.602 ns where a scan chain passed from the core tree to
       the ring node's tree behind the clock mux.
     - high
     - A lock-up latch at every step of a chain between the two trees.
     - Sign-off ``slack`` in ``shift``; ``make check-scan-shift``.
   * - L6
     - Clock slew 368 ps at typical on the ring node's tree, one leaf driving
       0.37 pF to registers placed far apart.
     - medium
     - ``ring_clk`` entry buffer; the ring node's registers, reset
       synchronizer and clock mux moved together to the east end of channel B.
     - Sign-off ``clocks``.
   * - L7
     - 97 antenna nets after routing; the diodes of the global route's repair
       found no site once decap filled the rows.
     - medium
     - Repair on the routed wires: decap and filler out, diodes in, rows
       filled again, incremental route, up to three rounds, after detailed
       routing and after the ECO.
     - Sign-off ``antenna``.
   * - L8
     - 5 slew pins and 4 to 8 capacitance pins over the kit's limits at the
       slow corner.
     - medium
     - Electrical repair on extracted parasitics in the ECO stage.
     - Sign-off ``electrical``.
   * - L9
     - The ECO stage repaired timing on extracted parasitics but could not
       route: DRT-1010, then 950,621 violations.
     - high
     - Extraction in a session of its own; the ECO stage is in the chain to
       the GDS.
     - ``runs/008_third_pass.rst``.
   * - L10
     - 8,600 of the 66,650 routed cells were tie cells, one per tied pin.
     - low
     - Ties of one kind within a 30 um tile share one cell, at most eight
       loads each. The specification gives the planned size by kind.
     - Cell counts of the third pass (``flow/cell_breakdown.tcl``).
   * - L11
     - Metal2 and Metal3 fill stood 0.42 um from signal wires while sign-off
       extracts before fill.
     - medium
     - Fill keeps 2 um from signal edges on Metal1, Metal4 and Metal5 and
       0.8 um on Metal2 and Metal3. ``make fill-timing`` extracts the
       signed-off layout with its fill drawn as ground wires: setup in
       ``func`` and ``mbist`` goes from +0.021 to +0.009 ns, and hold stays
       positive in every mode.
     - The kit's density deck; record *Metal fill in timing*.
   * - L12
     - TM2.bR (5 um between TopMetal2 lines where one is wider than 5 um over
       a parallel run of 50 um) was not measured.
     - medium
     - An own check on the filled GDS, fill included.
     - ``make check-tm2-spacing`` and its planted fault.
   * - L13
     - The README's picture showed routing and fill as noise at its size.
     - low
     - A picture with the macros outlined and named and the cells coloured by
       unit, and the global route's congestion map.
     - ``runs/xtc_layout.png``, ``runs/congestion.png``.
   * - L14
     - CI installed only NumPy, so a new machine lacked Verilator and the
       rest.
     - medium
     - ``.ci/run`` runs ``apt-get update`` and installs its Debian packages.
     - CI from a clean clone with an empty HOME.
   * - L15
     - Three of 30 mutants and five of 20 in control logic survived the
       recorded sign-off run.
     - medium
     - Two new bench checks kill two. The testbench notes give each of the six
       left its reason: three change no output at all, two at most move the
       cycle in which outputs leave, which no port rule fixes (one of them
       measured rather than proved), and one shows only with a faulty macro,
       which ``tb/run_mbist_faults.sh`` plants.
     - Sign-off ``mutants``; ``tb/run_mbist_faults.sh``.
   * - L16
     - After the global route's repair, the nets that it changed were routed
       again incrementally round a full channel B: setup went from -1.32 ns on
       the resizer's estimates to -3.79 ns (-2.57 before any repair), and the
       antenna repair's own incremental reroute cost another 0.9 ns.
     - high
     - One repair round, then a new global route from scratch; antenna diodes
       only, then another new route. Setup at the end of the stage -2.909 ns
       against -3.583 with the incremental reroutes.
     - ``runs/009_fourth_pass.rst``, runs d and e.
   * - L17
     - The detailed router converges slowly on the fenced placement
       (77,460, 36,975 and 34,631 violations after three iterations at
       Metal2 and Metal4 derated by 0.3 and 0; 55,116 and 11,232 on the
       second pass). Its violations gather where the placement is densest:
       the spine part of channel B beside SA, and the spine's west edge in C1
       and C2.
     - high
     - Channel B grows and the spine units get a fence of their own (L21),
       at a placement density of 0.52. On the fifth pass the router falls
       steadily: 59,641 violations after its first iteration, 958 after its
       tenth. Open until a router run finishes clean.
     - ``runs/009_fourth_pass.rst``, probe of run a;
       ``runs/010_fifth_pass.rst``.
   * - L18
     - Two calls of the band-crossing split with the same label in one
       session gave two buffers the same name; the second one was not made
       and the stage stopped (``invalid command name "NULL"``).
     - low
     - One call per stage and label; the stage has one repair round.
     - Run e of the fourth pass.
   * - L19
     - The bin processor's front end missed the slow-corner period by 2.9 ns
       at the fourth pass's global route: from ``tag_index`` through the
       operand select and the four rounding adds of each separator to
       ``first_word`` and ``second_word``. Synthesis built the 18-bit adds
       with their constant as carry chains (16 stages of about 0.3 ns).
     - high
     - RTL change with this report as its reason: the separator's adds run
       on the Kogge-Stone adder that the lanes and butterflies use, the
       rounding half as the carry of an extra low bit, and the constant of
       each difference folded in by one carry-save level. A miter of the old
       and new separator proves them equal (Yosys ``sat``, and it fails with
       a changed constant). No cycle changes.
     - ``runs/010_fifth_pass.rst``; bench, equivalence and mutants in
       sign-off.
   * - L20
     - The placement stage's setup repair left 43 chains of four or more
       single buffers in series (988 buffers, the longest 51) on the fifth
       pass, and the global route's repair 16 more on the fourth (259
       buffers). A chain of 51 made a lane multiplier path 6.5 ns long. Only
       the clock tree stage removed them.
     - high
     - Every stage that repairs setup strips the inner buffers of each chain
       after the repair and repairs again without new buffers. On the
       placement database this took setup from -2.05 to -0.21 ns before the
       band split.
     - ``runs/010_fifth_pass.rst``.
   * - L21
     - The placer takes a fence of two boxes by its bounding box, so each
       band's fence spanned the band's full width, spine included, and the
       spine units, which had no fence, gathered in the spine part of
       channel B beside the bin processor (80% at global route, a third of
       the router's violations on the fourth pass). Channel B itself was
       78% full while C1 and C2 were under half full.
     - high
     - The spine units get a fence of their own below channel B, and
       channel B grows from 370 to 448 um at the cost of C1, C2 and the
       south band. A first version of that fence reached 250 um into the
       column parts, and the global route then overflowed on 8,569 tracks,
       most of them over TB1 and SE, where nets from spine units placed in
       the column parts ran north over the macros.
     - ``runs/010_fifth_pass.rst``.
   * - L22
     - With the front end fixed, the subtractor's output registers missed
       the slow-corner period by 1.47 ns at the fifth pass's global route
       (40 endpoints), from the queue heads through the 16-bit difference
       and the saturation, with the capture clock 0.42 ns before the launch
       clock.
     - high
     - A version with both differences on the prefix adder (proven
       equal to the old module by Yosys ``equiv_induct``, and the proof
       fails with its carry bit changed) was taken to the clock tree: the
       path there was -3.02 ns before repair against -2.05 ns, still through
       a chain of a21oi and o21ai cells, and -1.824 ns after the tree's
       repair against -0.689. It was not adopted. The sixth pass gives the
       subtractor's queues a registered head, which takes the read pointer's
       fanout and the 4-to-1 multiplexer (1.77 ns at synthesis) off the
       path, and fences the subtractor in the south band's west part. Its
       worst endpoint at the global route is -0.16 ns.
     - ``runs/011_sixth_pass.rst``; ``make proof``; bench.
   * - L23
     - The global route stage's repair was legalized only at the end of the
       next session, after that session's sizing. On the fifth pass the
       legalizer then moved 4,178 cells (307 by over 20 um, up to 114 um,
       most in the spine under the pass-through pins), and setup went from
       -0.12 to -1.01 ns on placement estimates.
     - high
     - The global route stage legalizes its repair before it writes its
       database.
     - ``runs/011_sixth_pass.rst``.
   * - L24
     - The weight update's 32-bit add starts in the weight bank's read
       registers and ends in its write data registers, all placed at their
       macro pins, so the add was stretched along 440 to 500 um of WB0's pin
       row (-1.05 ns at the fifth pass's global route).
     - high
     - The write data registers of WB0 and WB1 are left to the placer
       (-0.51 ns at the sixth pass's global route, the add now following
       the read registers).
     - ``runs/011_sixth_pass.rst``.
   * - L25
     - ABC's default script maps for area and returned the same netlist for
       every delay target from 7.52 ns down to 0.5 ns. A 32-bit Kogge-Stone
       adder left it as a chain of 20 gates (11 before mapping, 3.9 ns by
       ABC's estimate), so every wide add of the design reached placement
       as a carry chain, and the lanes, weight update, crossbar and bin
       front end started with 1.2 to 2.0 ns of slack at synthesis.
     - high
     - Synthesis runs ABC with its own script, structural choices and the
       delay mapper ``map`` at 4.0 ns with ABC's buffering and sizing (3.1%
       more cell area, 53.82% at the scanned netlist). At the global route
       of a trial with the sixth pass's flow: -0.273 ns, TNS -1.7, 27
       violating endpoints (-0.514, -34.4 and 156 without). The run of the
       head's scripts, which also move three macros by 0.08 um (L26), ended
       at -0.899 ns, so the gain is not yet separated from run-to-run
       spread.
     - ``runs/012_synthesis_mapping.rst``; not yet routed.
   * - L26
     - The router found 400 signal pins of SA, SE and the delay line off the
       routing grid on the sixth pass (DRT-0418). Mirrored, the 118.78 um
       macros have their pin edge 0.34 um above a Metal3 track, and the pins
       are too narrow for a Metal2 track.
     - medium
     - Such a macro is moved up to the next track (0.08 um). Pin access on the
       seventh trial's database with the three macros moved found every pin
       on the grid.
     - ``make check-floorplan`` (fails on the sixth pass's placement with
       157, 157 and 86 pins); the head's detailed route reported no off-grid
       pin (``runs/013_head_detailed_route.rst``).
   * - L27
     - The router does not converge on the head's global route: 5,095
       violations after iteration 8, 4,331 of them in the spine within 50 um
       above the TB2 and TB3 rows, where the capture register blocks stand
       and the neck opens into C1. The late iterations keep only 2 to 3 of
       11 threads busy. The cells there stand at a mean of 87% of the row
       area at the global route (the neck 50%), because the C1 and C2
       fences, taken by their bounding boxes, overlap the spine's fence and
       the placer fills the overlap for both. The routing resources of those
       corners were 95% used at the global route whatever the placement.
     - high
     - Two changes. A channel point within 150 um of the spine counts as a
       spine point for the band buffers, so the capture registers' outputs
       no longer get a trunk buffer each (1,024 band buffers down to 386,
       setup at the global route -0.899 to -0.387 ns). The power grid's via
       stacks from the rails to TopMetal1 keep two cuts a level instead of
       spanning the 6 um strap, which gives back 12 Metal2 and 12 Metal4
       tracks under each strap (overflow 46 to 0). With both, the router
       reached zero violations in 28 iterations. The fence overlap itself
       stays: one placement in regions that do not overlap evened the rows
       but lengthened the wires by 12% and lost setup (-0.928 ns), and the
       earlier trials (fences by side, one engine fence, a placement without
       fences that let the units leave their bands) were not adopted either.
     - ``runs/013_head_detailed_route.rst``,
       ``runs/014_band_crossings_and_regions.rst``.
   * - L28
     - After the eighth pass's route, 103 nets were over the antenna ratio
       (76 of the 116 pins on Metal4's cumulative area), although the global
       route had repaired with a 20% margin. That repair came before the
       stage's new route from scratch, whose layers were never checked. The
       first repair round on the routed wires then started the router again
       at 6,925 violations, because ``repair_antennas`` rips the nets that it
       repairs and moves cells for its diodes, and it took 8 iterations to
       come down to 529.
     - high
     - A second repair on the final global routes, three passes with a 30%
       margin, each rerouting only what it changed (96, 13 and 0 nets over
       the ratio, 177 diodes), after the first with a 30% margin. The
       rounds on routed wires stay for what the router still leaves, in a
       stage of their own.
     - ``runs/015_antennas_before_routing.rst`` (the ninth pass's route
       left 50 nets over the ratio, 22 of them in one name range that holds
       pass-through bus bits); sign-off ``antenna`` once a pass reaches a
       GDS.
   * - L29
     - Sign-off's crossings check on the ninth pass failed on the ring
       node's request synchronizer: its first stage fed a lock-up latch
       (``scan_lockup_6_25``) besides its second stage. The chain passed
       from the ring tree to the core tree right after the first stage, so
       the latch was put there, and the crossing rules count its D pin as a
       second load. Lock-up latches came in after the second pass, the last
       run that checked crossings.
     - medium
     - The stitch puts each synchronizer's second stage right after its
       first on the chain (8 pairs), so that a first stage feeds only its
       second stage's D and SCD, and stops with an error if a lock-up latch
       would still follow a first stage.
     - Sign-off ``crossings`` on the tenth pass's global route database:
       12 of 12 (``runs/016_ninth_pass_at_signoff.rst``).
   * - L30
     - Sign-off's rtl check on the ninth pass found 69 RTL registers
       without a flop of their own and could not prove the next states of
       1,898 registers that they feed. Yosys had merged registers that hold
       equal values (``u_engine.u_control.x_q[1]`` into ``issue_op[24]``,
       the lane's ``mode`` and ``clear_pairs`` bits into the other lane's)
       and set constant bits as constants.
     - medium
     - Flops carry keep through ``synth``, which stops the merges, and lose
       it before unused ones are cleaned: 8,006 flops instead of 7,955.
       22 registers stay without a flop, all constant bits; 16 of them are
       under ``[[retimed]]`` already.
     - Sign-off ``rtl`` on the tenth pass's global route database: pass,
       431 of 27,955 compare points on random cycles.
   * - L31
     - Sign-off's parasitics check on the ninth pass found one net
       (``net36347``) whose extracted network is in two pieces: a diode's
       via joins the middle of a Metal2 segment of its net, which the layout
       connects (routing and LVS pass) and the extraction does not.
     - low
     - Each ECO round reads ``report_parasitic_annotation`` on its
       extracted parasitics and routes the nets with partial parasitics
       again, with the nets that it changes.
     - Sign-off ``parasitics`` on the next pass; the ECO log's count.
   * - L32
     - The router's last violations on the eighth and ninth passes lay on
       Metal2 at the corners where the banks' data nets turn into the
       spine, above the pin edges of TB2 and TB3; the late iterations ran
       on one thread and the ninth pass's route took 4 h 58 min. Each
       repair round on the routed wires went back to the same spots.
     - medium
     - Hard keep-outs of 70 x 35 um at the spine end of each transform
       bank's pin edge.
     - ``runs/016_ninth_pass_at_signoff.rst``: with the keep-outs the
       ninth pass's design routed to zero after iteration 12 instead of 28,
       but on the tenth pass the violations gathered just east of them,
       where the spine part of C1 is full (L27). Open.
   * - L33
     - On the tenth pass's power grid database 117 cells that synthesis left
       without a unit in their name have named neighbours in both C1 and C2,
       and the vote by majority put each into one channel's fence. On its
       global route database 219 nets then join pins beside the spine in
       two bands of one column; the band-crossing split takes such pins as
       the spine's and does not buffer them, so their routes turn through
       the spine between the bands or round the ends of the macro rows
       (``u_engine.u_tb2.rdata_15_``, 150 um along the west core edge on the
       ninth pass). The tenth pass missed setup by 0.651 ns at its global
       route.
     - high
     - A cell whose neighbours lie in two bands or more joins the spine.
     - Record *Router time and cells torn between bands*: the eleventh
       pass has 91 such nets, setup -0.272 ns (TNS -1.20) at its global
       route, hold +0.045 ns, overflow 0.
   * - L34
     - The router's first iteration on the tenth pass left 62,665
       violations, 15,919 of them Metal1 shorts and spacings, with signal
       wires allowed on Metal1 among the cells' pins. Three other ideas for
       the router's time did not serve: the global route adjustments that
       ``signoff help closing`` gives (0.65 on Metal2, 0.5 on Metal3, 0.15
       above) overflowed
       3,689 tracks over the TB2 to TB5 rows, and 385 with Metal4 in full;
       partial placement blockages over the channels' spine parts stopped
       the global placer (GPL-0301, GPL-0305), which counts them against
       every fenced group; Metal4 obstructions over the macros left the
       global route and the ECO's first router iteration unchanged.
     - medium
     - Signal wires on Metal2 to Metal5, Metal1 for the pins and their
       access; signals stay within Metal1 to Metal5.
     - Record *Router time and cells torn between bands*: 38,265
       violations after the first iteration, none on Metal1; the later
       iterations' counts are the tenth pass's, so the router's time stays
       open under L32.
   * - L35
     - The eleventh pass's ECO ``func`` round routed its 604 nets to zero
       violations, found 12 nets over the antenna ratio, put in 21 diodes
       and stopped in the router (DRT-0352, input route guides are
       congested), in a session whose incremental global route had ended
       with overflow (GRT-0115).
     - medium
     - The ECO rounds leave antennas to a session of their own after the
       last round (the antenna stage, from ``eco_mbist`` to ``eco``).
     - Record *Eleventh pass at sign-off*: the final antenna session
       repaired 13 nets to none, and sign-off's antenna check passes on
       the ECO'd block.
   * - L36
     - Sign-off's clocks check on the eleventh pass's routed wires failed
       port skew on ``clk`` at the slow corner in ``func`` and ``mbist``:
       ``u_binproc.u_writer.even_q_72__reg`` at 0.516 ns after the mean of
       the 189 port registers (limit 0.5), at the end of the eighth buffer
       level behind the writer's clock gate.
     - medium
     - In the ``func`` and ``mbist`` ECO rounds a port register more than
       0.55 ns after its clock's mean (as the ECO session reads arrivals)
       hangs on the net that drives its leaf buffer, up to three levels.
     - Record *Eleventh pass at sign-off*: port skew 0.337 ns on the ECO'd
       block, the clocks check passes.
   * - L37
     - The ECO makes setup worse. On the eleventh pass's routed wires
       sign-off read -0.106 ns (2 endpoints); after the ECO's three rounds
       it read -3.049 ns (108 endpoints, TNS -154.1) through butterfly 0,
       and the ECO's own extraction already read -1.281 ns after its
       ``func`` and ``shift`` rounds, whose repairs had estimated +0.021 ns
       on wire load models for the nets that they changed. Wire length
       grew by 2.3%.
     - high
     - Three causes were read. The ECO timed against the kit's cell
       library (0.1.4), whose input capacitance ranges make paths about
       2.5% slower than the flow platform's copy that sign-off reads, so it
       repaired 19 setup and 88 hold endpoints where sign-off's views had 2
       and none. Its legalizer put grown cells up to 95.8 um from their
       nets. Its electrical repair worked on fanout that the timer counts
       with the antenna diodes and sign-off without. The ECO now reads
       sign-off's cell library, sizes a cell only where its row has room
       within 5 um (whose cells may shift), puts back any cell moved more
       than 5 um, sizes a driver over its capacitance limit on the
       extracted loads instead of running ``repair_design``, and measures
       port registers as sign-off does (6fa4761, a8ca69c).
     - Record *ECO in sign-off's views*: the ``func`` round sized 5 cells
       and rerouted 28 nets, and sign-off passed with setup at +0.021 ns.
   * - L38
     - The antenna stage's new routes took two nets of the third read port
       over their drivers' capacitance limit: ``u_engine.u_aux.aux_rdata_51__reg/Q``
       at 379.9 fF and ``aux_rdata_56__reg/Q`` at 302.1 fF against 300 fF,
       in every mode (their wires went from 193 and 147 entries to 445 and
       439 with one diode each). ``repair_design`` in the ECO, which
       estimates the wires again, reported both repaired and changed
       nothing.
     - medium
     - The ECO sizes a driver over its capacitance limit on the extracted
       loads to the smallest size of its cell that carries them
       (``sdfrbpq_2``, 0.6 pF), before it holds the cells without room
       (a8ca69c).
     - Record *ECO in sign-off's views*: no pin over a slew or capacitance
       limit at sign-off.
   * - L39
     - A cell that the ECO put back at its site after the legalizer had
       moved it to another row (``rebuffer37876``) kept that row's
       orientation, so its supply pins missed the rails: sign-off's grid
       check failed on both supplies (PSM-0069).
     - high
     - The ECO restores the orientation with the site, and a round stops if
       any cell does not face its row (a9514ea). That check finds the cell in
       the database of a8ca69c and none before the ECO.
     - Record *ECO in sign-off's views*: the grid check passes.
   * - L40
     - MBIST entry dropped complete blocks. With three blocks taken before
       any output and TEST written after the 96th sample time, only block 0
       came out. A taken start held back every block not yet started, the
       drain looked only at the blocks in flight, and the ports kept
       accepting, so the alignment's discard and start-up cleared the
       complete blocks that the framer still held.
     - high
     - The start ends normal acceptance at once and aligns the ports, the
       engine keeps starting complete blocks until the framer has settled
       (equal counts, every held item taken, nothing left to frame), and
       only then does the pipeline drain and MBIST start.
     - ``mbist_align``: three blocks taken from start-up with TEST written
       after the last, then TEST at full rate after 3 and after 10 output
       blocks, the last with a block that the alignment completes. It fails
       on the RTL of ebe101c.
   * - L41
     - The first STATUS read with ``mbist_done`` set after a failing run
       showed no fail (0x01, then 0x03), because the fail map loaded one
       ring cycle after the synchronized done. Running and done, which
       change on one core edge, could also read neither for a ring cycle.
     - medium
     - The ring node shows a new status only after two equal ring cycles
       out of its synchronizers, and takes the fail map at that edge.
     - ``mbist_status`` in ``tb/run_mbist_faults.sh``: STATUS polled back to
       back at the end of a failing run, at four phases of the ring clock and
       three poll offsets. It fails on the RTL of ebe101c.
   * - L42
     - On the routed database of the MBIST entry repair, the ECO's ``func``
       round stopped with an error after four legalizations. Two drivers
       sized for capacitance (``_48628_`` and ``_48847_`` to ``inv_4``) and
       two cells that the setup repair had grown (``_53853_``,
       ``rebuffer35789`` from ``buf_2`` to ``buf_8``) had no room within
       5 um, and each pass pushed a different neighbour 10 to 24 um away.
       The check on room before the repair looks only at the next size of a
       cell, and the capacitance repair does not look at room.
     - medium
     - A neighbour moved more than 5 um goes back to its site, and every
       unchanged cell beside the changed cells next to it is locked, so
       those changed cells find room themselves. A changed cell may move
       up to 25 um, since its own nets are routed again, and one that
       moves further goes back to its old master and site (ea90050).
     - The same round legalized in two passes with no repair dropped (the
       four changed cells moved 14 to 23 um). Record *MBIST entry and status
       crossing*.
   * - L43
     - With both resets low together, rst_n released after its 16 clk
       cycles and ring_rst_n held for 10 us, the core left reset before the
       ring node's reset had acted (up to two ring_clk cycles after
       ring_rst_n falls) and captured the node's transfer as its first set.
       At power-up that transfer is random, so in about one start state of
       four the core ran with a step, freeze bit and pair map that the ring
       never sent.
     - medium
     - A reset rule, no RTL change: while ring_rst_n is low, rst_n must not
       rise until 3 ring_clk cycles after ring_rst_n fell (interface
       description, Ports and Resets and start-up; specification, Clocks,
       resets and modes; integration notes, Reset sequence).
     - None yet. ``both_resets`` releases rst_n 120 ns after both resets
       fall, earlier than the rule allows, and passes only because the
       bench's ring holds no request at that point. The case has to follow
       the rule, which is a bench change.
   * - L44
     - An MBIST start taken while a different set waits for its drain. The
       set is not applied before the run, and when the drain had already
       started the back half of the last started block, the next complete
       block saw that update one block early with the old settings. Neither
       reading of the documents (applied before the run, or no set applied
       once the start is taken) predicted the outputs.
     - low
     - No RTL change, since applying the set after the run serves as well.
       The interface description (Where requests meet, Settings transfer)
       and the specification (One-block-late update) state the outcome.
     - None in the bench. The case was read from the sequencer (``hold``
       follows the framer once a start is taken, and the MBIST entry clears
       ``set_pending``).
   * - L45
     - The spare stage places its groups by the distance from a group's
       first site to the centres of 10 um bins of flops, and its report
       counts by that measure. Our spare-cell check measures from each
       flop's centre to the centre of the nearest group (the mean of its
       cells' centres). On the layout of the current RTL one flop
       (``u_engine.u_tb0.u_port.wdata_q_0__reg``) was 150.3 um from every
       group by the check's measure, over its 150 um limit, while the
       stage counted none over.
     - low
     - The ECO adds a group of the spare stage's cells on free sites beside
       every flop more than 145 um from a group by the check's measure,
       after its last legalization, and the finishing stage reports by that
       measure (``flow/spare_reach.tcl``). The spare flop of a new group
       takes a clock net with fewer than eight loads. The spare stage
       itself is unchanged, because the stages before the ECO are those of
       the routed database.
     - Own spare-cell check in the ECO run of 17f1fd0: six new groups (79 in
       all), worst flop 144.9 um from one. Record *Spare reach and sign-off
       of the current RTL*.
