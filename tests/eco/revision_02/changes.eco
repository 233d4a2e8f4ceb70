# Rehearsal: revision 0x01 to 0x02 (tests/eco/revision_02/rtl.patch). Bit 0 goes from its tie-high
# cell to its tie-low cell and bit 1 the other way. Each bit's read net and the open net of its
# unused tie cell exchange drivers, so the unused cell's output stays on a net of its own.
level whitby_bf

# BIT 0, ONE TO ZERO
connect u_axi.u_revision.g_bit[0].u_low/L _09068_
connect u_axi.u_revision.g_bit[0].u_high/H _11987_

# BIT 1, ZERO TO ONE
connect u_axi.u_revision.g_bit[1].u_high/H _09079_
connect u_axi.u_revision.g_bit[1].u_low/L _11981_
