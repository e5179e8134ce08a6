#!/usr/bin/env bash
# Stand-in bench whose first error is not the expected one, which eco/metal/bench_runs must refuse
echo "       1.0 ns  run $1"
echo "      10.0 ns  ERROR hint of a page read 1 times with the hot threshold at 3"
echo "      20.0 ns  ERROR hint of page 0000001 with the hot threshold at 0, more than the 20 records held when it took effect"
sleep 5
echo "BENCH FAIL"
