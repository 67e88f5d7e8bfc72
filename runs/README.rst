====================
LISBON-NSE run table
====================

Every flow run that decided something is listed below, with the stage it reached and its figures at that stage. Slack is at the slow corner (1.08 V, 125 C) with 5% derates, 0.21 ns setup uncertainty and ideal clocks, because no run has a clock tree yet. Hold is not reported before the clock tree. Overflow is that of global routing where the run reached it. DRC counts come from detailed routing, which no run has reached. The records explain each run.

=====  ==========  ==============  =========  =========  ======  ========  =====  ===========  =================================
Run    Level       Stage reached   WNS (ns)   TNS (ns)   Hold    Overflow  DRC    Area (um2)   Record
=====  ==========  ==============  =========  =========  ======  ========  =====  ===========  =================================
1      nse_tile    synthesis       n/a        n/a        n/a     n/a       n/a    139,799      run01_trial_synthesis.rst
2      nse_tile    global route    -0.222     -2.44      n/a     0         n/a    153,747      run02_tile_placement.rst
3      lisbon_nse  placement       -0.013     -0.04      n/a     n/a       n/a    2,694,384    run03_top_placement.rst
4      nse_tile    placement       +0.020     0.00       n/a     n/a       n/a    153,859      run02_tile_placement.rst
5      lisbon_nse  placement       +0.020     0.00       n/a     n/a       n/a    2,716,218    run03_top_placement.rst
=====  ==========  ==============  =========  =========  ======  ========  =====  ===========  =================================

Area is the cell area of the tile, and at the top the cell and macro area over the core, as the placer reports it.
