====================
LISBON-NSE run table
====================

Every flow run that decided something is listed below, with the stage it reached and its figures at that stage. Slack is at the slow corner (1.08 V, 125 C) with 5% derates and 0.21 ns setup uncertainty, with ideal clocks before the clock tree and propagated clocks after it. Hold is at the fast corner (1.32 V, -40 C) and is reported only after the clock tree. Overflow is that of global routing, and the DRC count is the router's markers plus the kit's KLayout deck, where the run reached them. Figures of a sign-off run are the sign-off command's own. The records explain each run.

=====  ==========  ==============  =========  =========  ======  ========  =====  ===========  =================================
Run    Level       Stage reached   WNS (ns)   TNS (ns)   Hold    Overflow  DRC    Area (um2)   Record
=====  ==========  ==============  =========  =========  ======  ========  =====  ===========  =================================
1      nse_tile    synthesis       n/a        n/a        n/a     n/a       n/a    139,799      run01_trial_synthesis.rst
2      nse_tile    global route    -0.222     -2.44      n/a     0         n/a    153,747      run02_tile_placement.rst
3      lisbon_nse  placement       -0.013     -0.04      n/a     n/a       n/a    2,694,384    run03_top_placement.rst
4      nse_tile    placement       +0.020     0.00       n/a     n/a       n/a    153,859      run02_tile_placement.rst
5      lisbon_nse  placement       +0.020     0.00       n/a     n/a       n/a    2,716,218    run03_top_placement.rst
6      nse_tile    sign-off        +0.013     0.00       +0.074  0         0      164,269      run06_tile_signoff.rst
7      lisbon_nse  sign-off        -1.078     -151       -0.069  0         0      2,805,327    run07_top_route.rst
8      lisbon_nse  sign-off        +0.058     0.00       +0.053  0         0      2,815,759    run08_top_eco.rst
9      lisbon_nse  sign-off        +0.057     0.00       +0.047  0         0      2,816,647    run08_top_eco.rst
10     lisbon_nse  global route    +0.130     0.00       +0.022  0         n/a    2,789,306    run10_top_clock_plan.rst
11     nse_tile    sign-off        +0.134     0.00       +0.079  0         0      164,497      run11_scripted_rebuild.rst
11     lisbon_nse  sign-off        +0.047     0.00       +0.051  0         0      2,815,307    run11_scripted_rebuild.rst
12     lisbon_nse  route           -2.51      n/a        n/a     0         0      n/a          run12_clock_plan_rebuild.rst
13     nse_tile    sign-off        +0.134     0.00       +0.079  0         0      164,497      run11_scripted_rebuild.rst
13     lisbon_nse  sign-off        +0.047     0.00       +0.051  0         0      2,815,307    run11_scripted_rebuild.rst
14     lisbon_nse  ECO rounds      +0.110     0.00       +0.050  0         0      n/a          run14_trunk_repair_rounds.rst
15     lisbon_nse  route           n/a        n/a        n/a     0         n/a    n/a          run16_release_1_1.rst
16     nse_tile    sign-off        +0.145     0.00       +0.075  0         0      164,390      run16_release_1_1.rst
16     lisbon_nse  sign-off        +0.082     0.00       +0.043  0         0      2,798,000    run16_release_1_1.rst
17     nse_tile    sign-off        +0.145     0.00       +0.075  0         0      164,390      run16_release_1_1.rst
17     lisbon_nse  sign-off        +0.065     0.00       +0.050  0         0      2,798,942    run16_release_1_1.rst
18     rev1        sign-off        +0.037     0.00       +0.050  0         0      n/a          run18_release_1_2.rst
19     nse_tile    sign-off        +0.145     0.00       +0.075  0         0      164,390      run18_release_1_2.rst
19     lisbon_nse  sign-off        +0.065     0.00       +0.050  0         0      2,798,942    run18_release_1_2.rst
19     rev1        sign-off        +0.037     0.00       +0.050  0         0      n/a          run18_release_1_2.rst
20     nse_tile    sign-off        +0.194     0.00       +0.078  0         0      164,363      run20_release_1_3.rst
20     lisbon_nse  clock tree      +0.09      0.00       n/a     n/a       n/a    n/a          run20_release_1_3.rst
21     lisbon_nse  final           +0.093     0.00       +0.054  0         n/a    2,827,009    run20_release_1_3.rst
22     nse_tile    sign-off        +0.194     0.00       +0.078  0         0      164,363      run20_release_1_3.rst
22     lisbon_nse  sign-off        +0.220     0.00       +0.070  0         0      2,817,959    run20_release_1_3.rst
23     lisbon_nse  sign-off        +0.249     0.00       +0.066  0         0      n/a          run20_release_1_3.rst
24     nse_tile    sign-off        +0.194     0.00       +0.078  0         0      164,363      run24_release_1_3_builds.rst
24     lisbon_nse  sign-off        +0.252     0.00       +0.063  0         0      2,818,160    run24_release_1_3_builds.rst
25     nse_tile    sign-off        +0.194     0.00       +0.078  0         0      164,363      run24_release_1_3_builds.rst
25     lisbon_nse  sign-off        +0.252     0.00       +0.063  0         0      2,818,160    run24_release_1_3_builds.rst
26     nse_tile    sign-off fail   +0.194     0.00       +0.078  0         0      164,363      run26_release_1_4.rst
26     lisbon_nse  global route    +0.12      0.00       n/a     0         n/a    2,780,656    run26_release_1_4.rst
27     nse_tile    sign-off        +0.194     0.00       +0.078  0         0      164,363      run26_release_1_4.rst
27     lisbon_nse  sign-off fail   +0.180     0.00       +0.070  0         0      2,789,509    run26_release_1_4.rst
28     lisbon_nse  global route    +0.07      0.00       n/a     0         n/a    2,780,397    run26_release_1_4.rst
29     nse_tile    sign-off        +0.194     0.00       +0.078  0         0      164,363      run26_release_1_4.rst
29     lisbon_nse  sign-off        +0.373     0.00       +0.070  0         0      2,789,246    run26_release_1_4.rst
30     nse_tile    sign-off        +0.194     0.00       +0.078  0         0      164,363      run26_release_1_4.rst
30     lisbon_nse  sign-off        +0.373     0.00       +0.070  0         0      2,789,246    run26_release_1_4.rst
=====  ==========  ==============  =========  =========  ======  ========  =====  ===========  =================================

Area is the cell area of the tile, and at the top the cell and macro area over the core, as the placer reports it. ``rev1`` is the revision 1 change of the top (``signoff/lisbon_nse_rev1.toml`` at commit 0064d1a), whose placement is release 1.1's with 71 cells added. Run 20's top figure is the functional setup of the clock tree stage's own report, run 23 rebuilt run 22's top from its route database, and run 21's top figures are the sign-off command's timing on a run whose tile GDS was not built, so its layout checks did not run. Run 26's tile sign-off failed its netlist simulations, and its top was stopped in the route stage. Run 27's top failed only the comparison of the committed views with the rebuilt ones, and run 28, a clean build, was stopped at global route once its clock tree differed from run 27's. Run 29's figures are those of its second sign-off run, with its own views committed. Run 30 is the second build of release 1.4 from an empty folder, on the committed views.
