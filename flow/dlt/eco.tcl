# Deneb-DLT I/O ECO

# The ECO runs on the routed base database. It moves the hint pins to the east
# half of the north edge and repairs the event and flush paths for 500 ps port
# budgets, with the clock tree, macros, keep-out and other pins left unchanged.
