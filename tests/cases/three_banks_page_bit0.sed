# Probe: the page rebuild leaves out the residue of page[0]
36s/^      residue\[13\] = {1'b0, tag\[0\]};$/      residue[13] = 2'd0;/
