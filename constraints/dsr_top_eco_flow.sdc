# Top-level scan controls in the ECO revision's flow

source [file join [file dirname [info script]] dsr_top_flow.sdc]
