Window depth from the trial synthesis
=====================================

The first synthesis of the sensor partition, mapped to the slow SG13G2 library, gave far more
cells than the 17,000 of the plan. The window depth is the only sizing parameter, so the
partition was synthesized at both ends of the accepted range.

============  =======  =======  ===========
Depth         Cells    Flops    Logic cells
============  =======  =======  ===========
16 (planned)  29,003   6,178    22,825
8             25,639   5,850    19,789
============  =======  =======  ===========

The figures are from Yosys ``read_slang`` and ``synth`` mapped to the slow library, on the
partition RTL of commits f6ed309 (depth 16) and a9f5353 (depth 8). Depth 8 is the nearest to
17,000 and became the default. The remaining excess sits in the two sorters' per-bucket state
(256 buckets of count and lap bits each, about 8,200 generic cells a sorter) and in the
pairer's look-ahead compare (depth plus four positions).

After the timing changes of commits 32afd07 and ec425a3 the flow's synthesis
(``make synth-shp_sensor``) gave 27,695 cells, 25,872 of them logic cells, 6,007 registers.
The locked limit allows 34,000 cells (51,000 synthesized), so the size check is not at risk, but
the partition outline grew from the planned 940 x 1,440 um to 1,098.24 x 1,754 um at 56%
utilization. The top's own logic synthesized to 9,383 cells (8,879 logic cells) against the
11,000 planned.
