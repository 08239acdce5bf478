# Memory BIST at the core clock
set xtc_bist_select 1
source [file join [file dirname [info script]] xtc_core.sdc]
