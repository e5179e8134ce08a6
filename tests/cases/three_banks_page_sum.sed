# Probe: the page rebuild's residue sum keeps a sum of 3 unreduced
62s/^    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum\[1:0\];$/    return (sum > 3'd3) ? 2'(sum - 3'd3) : sum[1:0];/
