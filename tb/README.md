# Testbench

`xtc_tb.sv` drives the block only through its ports and checks every corrected
sample against the case files in `tests/cases/`, which `model/gen_cases.py`
writes from the bit-exact model. `make test` builds it with Verilator and runs
the twelve runs of `design.json`. `signoff` runs the same twelve on the RTL, on
the synthesized and final netlists, and for its mutants. Twelve is the most
that `signoff` takes, so further cases join the run they are closest to.

## Runs

| Run | What it does |
|---|---|
| `workload` | Full adaptation with the inputs offered on every cycle, and prints `FIGURE block_cycles` (at most 1,280) |
| `full_scale` | Square and constant writer patterns with read samples at full scale |
| `stalls` | `cs_ready` in one-cycle pulses, at random, and held low for 4 x 1,280 cycles |
| `core_reset` | Two core resets in mid-traffic, the next stream offered from the first cycle after each |
| `ring_reset` | Ring resets in traffic, a read in the first cycle after one, one in mid-transfer, and one that must drop a pending MBIST start |
| `both_resets` | Both resets at their minimum length, at twelve points of a settings transfer |
| `mbist` | MBIST started and read back over the ring between two traffic segments, then a core reset that must not restart it |
| `freeze_resets` | Freeze on, a core reset that keeps it and a ring reset that clears it |
| `max_step` | Step 22, the smallest, with all six pairs on victim 1 under constant and period-4 writers |
| `settings` | Step, pair map and freeze changed at block boundaries |
| `mbist_align` | MBIST requested while the writer stream runs ahead, so the core must align the streams first. Then, after both resets, three blocks offered from start-up on with TEST written right after the last sample time, and TEST written with the inputs offered on every cycle after 3 and after 10 output blocks. Before the last, the read port stops one sample short of a block boundary until MBIST runs, so the alignment completes that block. Every complete block taken must give its outputs before MBIST, and nothing more |
| `ring` | Register access, clamping, forwarding, packets cut short and back to back, the ring node on `clk` in test mode, and traffic with every pair on victim 0 |

In the later MBIST cases of `mbist_align` the cycle at which MBIST stops the
ports is set inside the core, so the bench counts the sample times taken on
each port. When STATUS first shows `mbist_running`, each port is offered only
up to the count that the other has reached. At done both counts must be equal,
and the outputs must have reached exactly the last complete block of that
count. The case segments therefore hold more blocks than are ever taken, and
the traffic after each MBIST is checked from block 0 against its own segment.

Every run also checks, on every cycle, that `pt_out` is `pt_in` one cycle
later, that a stalled output holds, and that the ports stay quiet in a core
reset and for eight cycles after it. A run also fails when `wr_ready` has not
risen 125 cycles after a core reset released while the ring was running,
because the ring's set is then already waiting and start-up ends with the
weight clear (111 cycles on the RTL).

## MBIST with a faulty macro

A run whose fail map reads zero does not show that any macro was compared.
`tb/run_mbist_faults.sh [NETLIST]` therefore repeats the `mbist` run 13 times
with `tb/sram_fault_models.sv`, which makes bit 0 of the last word of one
macro read as one while its BIST port is selected. Each run must read back
exactly that macro's bit in `MBIST_FAIL0` and `MBIST_FAIL1` over the ring, and a
run without a fault an empty map. `+mbist_fail=HEX` gives the bench the
expected map.

The script then runs `mbist_status` with the fault in TB0 and in DL. STATUS and
the fail map cross from the core to the ring node, and this run checks that no
read shows done without the fail bit of the run, at every phase of the
crossing. It starts MBIST twelve times, each after both resets, so that every
run begins with done low and an empty fail map. STATUS is read in back-to-back
packets (one every three ring cycles) until three reads after the first one
with done. The runs place the rising edge of `ring_clk` before the TEST write
at four phases across one clk period, and start the polls 0, 1 or 2 ring cycles
after the write. The whole path from the TEST write to the synchronized done is
timed from ring clock edges, so a shift by any fraction of a ring cycle only
moves the clk edges under it, by less than one clk period. At each phase the
three first reads with done must fall in three consecutive ring cycles, so one
read lands in each of the first three cycles after done crosses. The checks are
these:

* the first read with done shows the fail bit of the run, and so does every read after it,
* running falls in the same read in which done rises, with no read showing neither in between,
* `MBIST_FAIL0` and `MBIST_FAIL1` read exactly the planted bit after the run.

`mbist_status` is not among the runs of `design.json`, because without a
planted fault its fail bit stays 0.

| Design | Macros flagged alone | Run without a fault | STATUS polls |
|---|---|---|---|
| RTL of 07454ac (queue heads registered) | 13 of 13 | empty map | not run |
| Final netlist of the second pass (99e3aee) | 13 of 13 | empty map | not run |
| RTL with the BIST read enable inverted | 0 of 13, the runner fails | empty map | not run |
| RTL of ebe101c | 13 of 13 | empty map | fail, 4 of 12 runs read `01` in the first ring cycle with done, with either macro |
| RTL of 000b7d8 (MBIST entry and STATUS crossing changed) | 13 of 13 | empty map | pass, first reads with done 200 to 202 ring cycles after the TEST write (201 to 203 at one phase) |
| Final netlist of the ECO run of 17f1fd0 (release 1.2) | 13 of 13 | empty map | pass at every phase, TB0 and DL |
| Synthesized netlist of 000b7d8 (`make synth`) | 13 of 13 | empty map | pass, the same cycles as its RTL |

## Proof of the registered queue head

The subtractor's two queues take their head from a register (`REGISTER_HEAD`
of `xtc_fifo`). `make proof` runs `tb/formal/fifo_head.sby`, which puts both
versions of the queue side by side on the same inputs and proves with ABC's
PDR that the counts always agree and that the heads agree whenever the queue
holds an entry. It runs at 3, 16 and 30 bits with four entries and at two
entries, in about 80 s. The inputs keep the queue's contract (no pop when
empty, no push when full without a pop), because an entry that was never
written holds different values in the two copies. With the head register
loaded from the wrong source (the `==` of the push bypass turned into `!=`)
the proof fails in its base case at step 2.

## Mutants that no run catches

The sign-off draw at the default seed leaves these survivors. Numbers are those
of `mutants.csv`.

| Mutant | Change | Why no run catches it |
|---|---|---|
| 0 | `xtc_bin_lane.sv:191`, lane 1: `!step_end` inverted in the token request | With all three result slots reserved, the lane holds back the first token of the next step instead of its last one. A slot is reserved only by the last token of a step, so no slot is ever overrun. Every value is unchanged, and only the cycles of outputs after a settings drain move, which no port rule fixes. |
| 6 | `xtc_bin_frontend.sv:246`: the last bin of an update pass taken at index 33 instead of 32 | An update pass reads the F output in the order w0, w31, w1, w30 and so on, so indices 31 and 32 both read word 16 of the same bank. At index 32 the previous word is therefore that same word, and the branch that the change falls into selects the same operands. The F banks are not written during the read. |
| 11 | `xtc_bin_processor.sv:218`: SE read on every cycle of a replica command | Lane 0 takes its SE data exactly three cycles after its own grant, and nothing else reads SE during a replica, so the extra reads reach the capture register only in cycles where it is not used. The command is never a replica while MBIST runs or starts. |
| 95 | `xtc_ring_node.sv:242`: `mbist_pending` without reset | The ring clock runs during a ring reset, and in reset the node is idle with a transfer pending, so its first reset cycle loads the transfer register and clears `mbist_pending`. The first load after the release overwrites that register before any request rises. The `ring_reset` run checks that a start pending at a ring reset is lost. |
| 100 | `xtc_sequencer.sv:480`: `bp_front` loaded on every cycle | `front_valid` changes only when the engine starts a period. With a front block the engine cannot start the next period before the bin processor has passed its replica step, and in a drain `front_valid` stays zero until the bin processor is done. The replica step therefore always sees the value loaded at the start of its period. |
| 102 | `xtc_mbist.sv:126`: BIST read enable inverted | BIST reads neither capture nor compare, so the fail map stays empty whatever the macros hold. Only a defective macro shows it, and the bench has none. `tb/run_mbist_faults.sh` plants one and fails on this change. |
| 108 | `xtc_aux_arbiter.sv:104`: bit 73 of queue 0's head entry stuck at 1 | Bit 73 is the request's `write` field, and queue 0 belongs to the framer, which only writes (`aux_req.write` is tied to 1). Every load gives the bit 1, and before the first load the entry is not valid, so the change is equivalent. Synthesis replaces the bit by that constant too (`[[retimed]]` in `signoff/xtc.toml`). |
| 110 | `xtc_sequencer.sv:369`: a group issued when neither transform is needed | The empty group retires as soon as the engine pipeline is empty, a few cycles later than a skip, and only in periods without a block (start-up and drains). Values are unchanged, and in all twelve runs every output leaves on the same cycle as without the change (RTL of 4a0ea0f, the MBIST entry cases of `mbist_align` included). This was measured, not proved. |

Mutant 29 (`xtc_clock_mux.sv:9`, the test-mode select stuck at 0) is caught
by the `ring` run, which stops `ring_clk` in test mode and expects the node to
answer on `clk`. Mutant 107 (`xtc_sequencer.sv:155`, a set arriving during the
weight clear dropped) is caught by the `mbist` run.
