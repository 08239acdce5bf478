# Scan replacement, ahead of the power grid
source flow/common.tcl
load_checkpoint floorplan
read_mode func

# Every flop becomes its scan twin in place (sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1). The chains are
# stitched after placement, so the scan inputs stay open until then.
# scan_replace crashes on flops whose supply pins are already connected, so we take them off the
# supply nets first and let global_connect put them back.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        $iterm disconnect
      }
    }
  }
}
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace
global_connect

# scan pins
# Every SCE joins scan_en now. Until the chains are stitched after placement, each SCD takes the
# flop's own Q, so the pin is driven and a shift cycle holds the flop.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set unscanned 0
set scanned 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master_name]} {
    incr unscanned
  } elseif {[string match sg13g2_sdfrbp* $master_name]} {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
    incr scanned
  }
}
puts "scan flops: $scanned" 
puts "flops left without scan: $unscanned"
if {$unscanned} {
  error "scan replacement missed $unscanned flops"
}

write_db $build/scan.odb
write_stage_report scan func
