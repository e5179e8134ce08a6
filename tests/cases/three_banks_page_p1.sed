# Probe: the page rebuild's bank test inverted, so page[1] is chosen for the wrong residue
50s/^    assign p1 = (total != 2'(BANK));$/    assign p1 = (total == 2'(BANK));/
