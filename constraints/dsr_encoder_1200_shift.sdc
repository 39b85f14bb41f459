# Encoder partition timing in scan shift, 1.2 GHz grade

source [file join [file dirname [info script]] grade_1200.sdc]
source [file join [file dirname [info script]] dsr_encoder_shift.sdc]
