# Page number modulo 3 with each base-4 digit cut to its low bit, which sends pages with a
# digit of 2 or 3 to the wrong bank of a three-bank build
31s/^    assign value = padded\[2\*i +: 2\];$/    assign value = padded[2*i +: 1];/
