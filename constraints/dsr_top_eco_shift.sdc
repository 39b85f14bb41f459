# Top-level timing of the ECO revision in scan shift

set scan_shift 1
source [file join [file dirname [info script]] dsr_top_eco.sdc]
