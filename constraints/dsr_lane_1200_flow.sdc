# Scan controls in the flow, 1.2 GHz grade

source [file join [file dirname [info script]] dsr_lane_flow.sdc]
