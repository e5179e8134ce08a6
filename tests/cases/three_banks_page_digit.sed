# Probe: the page rebuild takes the base-4 digit 2 as residue 0 and leaves the digit 3 at 3
56s/^    return (digit == 2'd3) ? 2'd0 : digit;$/    return (digit == 2'd2) ? 2'd0 : digit;/
