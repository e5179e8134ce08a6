# Probe: the ingress residue gives the base-4 digit 3 no residue bit at all
32s/ | (value == 2'd3)};$/};/
