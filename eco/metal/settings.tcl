# Metal revision settings

# Route the changed nets on M1 to M4, so that M5 and above stay as they are
set metal_top_layer M4

# Spare cells that make each kind of gate, with the cell's pin for each of
# the gate's pins; the nearest of them is taken. An AO22 with its second
# pair tied low is an AND.
set metal_cells {
    and {AND2x2_ASAP7_75t_R {A A B B} AND2x4_ASAP7_75t_R {A A B B} AO22x1_ASAP7_75t_R {A A1 B A2}}
    or {OR2x2_ASAP7_75t_R {A A B B}}
    nand {NAND2x1_ASAP7_75t_R {A A B B} NAND2x2_ASAP7_75t_R {A A B B}}
    nor {NOR2x1_ASAP7_75t_R {A A B B} NOR2x2_ASAP7_75t_R {A A B B}}
    xor {XOR2x1_ASAP7_75t_R {A A B B}}
    inverter {INVx4_ASAP7_75t_R {A A}}
    buffer {BUFx6f_ASAP7_75t_R {A A} BUFx2_ASAP7_75t_R {A A}}
}

# Repeat a new net that runs farther than this from its driver, in um. A
# sensing bit's INVx4 drove 190 um of M2 to M4 to its event registers
# with 960 ps of slew at SS, and BUFx2 repeaters 100 um apart left
# 450 ps, BUFx6f repeaters 70 um apart 347 ps, where one lay 110 um off
# its place for want of spares there. Repeaters 55 um apart, or leaving
# out those far off their place, came out worse. Repeaters are the BUFx6f
# spares.
set metal_repeat_length 70
set metal_repeater {BUFx6f_ASAP7_75t_R {A A}}

# Count each spare already taken from a cluster as this much more distance,
# in um. Four spares and the tie net of one cluster, routed again among
# held wires, left the router five markers it could not clear.
set metal_cluster_penalty 10

# Clusters that no change takes spares from. The tie net of cluster 0 in
# the central channel could not be routed again among the held wires
# there (five router markers against net4352 on M2 in every try).
set metal_avoid_clusters {}

# The stronger spares, for registers whose path is short of slack
set metal_strong_cells {
    and {AND2x4_ASAP7_75t_R {A A B B}}
    or {OR2x2_ASAP7_75t_R {A A B B}}
    nand {NAND2x2_ASAP7_75t_R {A A B B}}
    nor {NOR2x2_ASAP7_75t_R {A A B B}}
    xor {XOR2x1_ASAP7_75t_R {A A B B}}
    inverter {INVx4_ASAP7_75t_R {A A}}
}
set metal_strong_registers {}

# Chains that carry a value the layout already has to the gates that read
# its inverse: the spares a chain may use, each as inverting (1) or not,
# its strength, and the pins tied to the stage's input
set metal_chain_cells {
    INVx4_ASAP7_75t_R {1 strong {A}}
    BUFx6f_ASAP7_75t_R {0 strong {A}}
    AND2x4_ASAP7_75t_R {0 strong {A B}}
    NAND2x2_ASAP7_75t_R {1 medium {A B}}
    NOR2x2_ASAP7_75t_R {1 medium {A B}}
    BUFx2_ASAP7_75t_R {0 medium {A}}
    AND2x2_ASAP7_75t_R {0 medium {A B}}
    OR2x2_ASAP7_75t_R {0 medium {A B}}
    INVx1_ASAP7_75t_R {1 weak {A}}
    NAND2x1_ASAP7_75t_R {1 weak {A B}}
    NOR2x1_ASAP7_75t_R {1 weak {A B}}
}

# A stage's delay estimate at SS in ps: a gate delay, the driver's
# resistance times the wire's capacitance per um of wire (about 0.2 fF/um
# of M3 and M4), and half the wire's own RC per um squared (about 40 ohm/um).
# The longest wire each strength may drive, in um of distance between the
# cells, keeps the slew at the next input well inside the limit of 320 ps:
# a BUFx6f spare driving 186 um had 400 ps there (run 24).
set metal_chain_gate_delay 25.0
set metal_chain_wire_square 0.004
set metal_chain_strengths {
    strong {0.25 140}
    medium {0.5 135}
    weak {1.0 30}
}
# The copy's own driver, which drives its old loads too
set metal_chain_source {0.5 40}
