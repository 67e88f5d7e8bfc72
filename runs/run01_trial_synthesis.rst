==================================
Run 1: trial synthesis of the tile
==================================

The tile was synthesized with ORFS (yosys with the slang front end, ``ABC_AREA = 1``) at ``LANES`` = 4 and, in a scratch copy of the package, at ``LANES`` = 3. The count below is of logic cells, without buffers and ties, as the stock synthesis report gives it.

=======  ============  ============  =======  ===========  ==============
LANES    Logic cells   Buffers/ties  Flops    Clock gates  Area (um2)
=======  ============  ============  =======  ===========  ==============
4        10,680        758           852      18           139,799
3        8,124         575           648      14           105,991
=======  ============  ============  =======  ===========  ==============

The plan asks for the lane count that comes nearest to 15,000 cells per tile. Four lanes are 4,320 cells short of it and three lanes 6,876, so ``LANES`` stays at 4, and the throughput of 24 MACs per cycle is kept. The tile is smaller than planned because the Booth multiplier with a 3:2 compressor tree maps to fewer cells than the estimate of 3,400 a lane. The mean cell is 13.1 um2, against the planned 13.5 um2.

The floorplan was recomputed from this count. At 58% utilization after scan replacement, the tile core holds about 154,000 um2 of cells. The tile width stays at 600 um, because each coefficient macro of 784.48 um must overlap at least 490 um of its tile, and the height follows from the utilization as 434.7 um. The die keeps the 4:1 outline of 3,981 x 994 um that the macro strips need, and the channels between the tile row and the strips grow from 45 um to 139 um. That room holds the feeders and the hub logic that spreads along the wings.

The count of the first synthesis (10,549 logic cells) came before the accumulator change of run 4. Not checked in this run: timing, which is judged at placement.
