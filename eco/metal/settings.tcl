# Metal revision settings

# Route the changed nets on M1 to M4, so that M5 and above stay as they are
set metal_top_layer M4

# Spare cells for each kind of gate that a change asks for
set metal_cells {
    and AND2x2_ASAP7_75t_R
    or OR2x2_ASAP7_75t_R
    nand NAND2x1_ASAP7_75t_R
    nor NOR2x1_ASAP7_75t_R
    xor XOR2x1_ASAP7_75t_R
    inverter INVx1_ASAP7_75t_R
    buffer BUFx2_ASAP7_75t_R
}

# The stronger spare of each kind, for registers whose path is short of slack
set metal_strong_cells {
    and AND2x4_ASAP7_75t_R
    or OR2x2_ASAP7_75t_R
    nand NAND2x2_ASAP7_75t_R
    nor NOR2x2_ASAP7_75t_R
    xor XOR2x1_ASAP7_75t_R
    inverter INVx4_ASAP7_75t_R
    buffer BUFx6f_ASAP7_75t_R
}
set metal_strong_registers {}
