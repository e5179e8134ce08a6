# Probe: the ingress residue sum loses one term of residue 0
13s/ | (a\[2\] & b\[1\]);$/;/
