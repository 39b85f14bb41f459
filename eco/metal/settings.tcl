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
set metal_avoid_clusters {0}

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
