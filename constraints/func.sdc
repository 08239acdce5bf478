# Functional mode
set xtc_bist_select 0
source [file join [file dirname [info script]] xtc_core.sdc]
