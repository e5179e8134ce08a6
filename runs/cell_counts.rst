Cell count at first synthesis
=============================

The bank count was chosen from the first synthesis of the full RTL at both legal values. Each
figure is the cell count of ``build/<folder>/synth_stat.txt`` (Yosys ``stat``, macros included)
from ``make synth NUM_BANKS=N BUILD=build/<folder>`` on the RTL of commit 0613085, which is
unchanged up to commit 064c2e3. Flops are plain DFFHQNx1 at this stage, before the scan swap.

=========  ======  ==========================  ===============================
Banks      Cells   Area, macros included       WNS at synthesis (SS, no wires)
=========  ======  ==========================  ===============================
4          35,000  21,620 um2                  +293.5 ps
3          30,272  16,704 um2                  +79.9 ps
=========  ======  ==========================  ===============================

The plan's size is about 50,000 cells. Four banks are nearer to it, so ``NUM_BANKS`` stays at 4.
The placed design grows with the scan flops, repair buffers, clock tree, taps and fill. With three
banks the 52% outline is 214.65 x 171.72 um, and the floorplan script stops because the east strip
comes out negative (-0.36 um), so three banks would also need a different floorplan.
