# Deneb-DLT clock tree

# The tree stage builds one balanced tree for clk from the west edge, with the
# wire model on M5, and a small tree for ring_clk in the west strip. The SRAM
# clock pins are taken off the tree before it is built and hung on the register
# tree afterwards, to give the macros an early arrival for their input hold.
