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
    inverter {INVx1_ASAP7_75t_R {A A} INVx4_ASAP7_75t_R {A A}}
}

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
