.. ==========================================================================
.. README.rst: table of implementation runs
.. ==========================================================================

====
Runs
====

Each run that decided something has a record in this folder. The table
gives the figures of each, at the slow corner unless stated. Hold is at the
fast corner. Rows of a routed layout give the sign-off figures over both
modes, and the area includes the code SRAM. A run of the working tree rests
on the commit named in its record. Run 19, the release build of release
1.2, is recorded in section 9 of the record of run 18, and run 22, the
release build of release 1.3, in section 5 of the record of run 21. Run
23 has no release build. Run 25, the release build of release 1.4, is
recorded in section 6 of the record of run 24.

.. table:: Runs

   ===  ==================================  ============  ========  ========  =========  ========  =====  ==========
   Run  Level and stage reached             Commit        WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC    Area (um2)
   ===  ==================================  ============  ========  ========  =========  ========  =====  ==========
   01   csr_corr synthesis                  05ef661       +0.007    0         --         --        --     456,043
   02   csr_corr clock tree, 60 um leaves   working tree  +0.207    0         +0.100     --        --     553,162
   02   csr_corr clock tree, 120 um leaves  working tree  +0.225    0         +0.105     --        --     547,294
   05   csr_corr routed, first sign-off     working tree  +0.343    0         -0.017     0         0      547,370
   05   csr_corr routed, sign-off pass      1b96207       +0.349    0         +0.057     0         0      549,794
   03   csr_top clock tree and repair       working tree  -0.345    -14.064   +0.099     --        --     1,356,915
   04   csr_top global route, one row       working tree  -10.583   -1,861.4  +0.078     4,763     --     1,374,800
   04   csr_top global route, 800 um gap    working tree  -1.509    -121.9    +0.100     141       --     1,363,278
   06   csr_top global route, final tree    a1a8cbf       -0.226    -0.343    +0.101     20        --     1,356,698
   06   csr_top routed and repaired         a1a8cbf       -1.252    -25.273   +0.074     --        0      1,357,024
   07   both levels, project checks         a1a8cbf       -1.745    -155.477  +0.020     --        --     3,443,693
   08   csr_top global route, strips        working tree  -1.730    -952.0    +0.066     117       --     --
   08   csr_top routed, flow's own report   2373508       -2.021    -1,053.7  +0.081     --        0      1,531,511
   08   csr_top routed, sign-off            2373508       -1.242    -144.7    +0.052     --        0      1,531,511
   08   both levels, project checks         2373508       -1.242    -146.442  +0.052     --        --     3,618,180
   09   csr_top run 08 layout, new timing   3018f2a       -1.255    -139.7    +0.058     --        --     1,531,511
   10   csr_top global route                ed1241c       +0.096    0         +0.101     34        --     1,416,090
   10   csr_top routed, flow's own report   ed1241c       -0.217    -5.612    +0.062     --        0      1,419,062
   10   csr_top routed, sign-off slack      ed1241c       -0.307    -15.66    +0.056     --        --     1,419,062
   11   csr_top global route                252da70       +0.368    0         +0.100     29        --     1,396,170
   11   csr_top routed, flow's own report   252da70       +0.181    0         +0.038     --        0      1,397,834
   11   csr_top routed, sign-off            252da70       +0.052    0         +0.028     --        0      1,397,834
   11   csr_corr routed, sign-off pass      252da70       +0.349    0         +0.057     0         0      549,794
   11   both levels, project checks         252da70       +0.052    0         +0.053     --        --     3,484,503
   12   csr_corr release sign-off           8eaa112       +0.349    0         +0.057     0         0      549,794
   12   csr_top release sign-off            8eaa112       +0.052    0         +0.028     --        0      1,397,834
   12   both levels, project checks         2817adc       +0.052    0         +0.046     --        --     3,484,503
   13   csr_top global route, regions off   working tree  +0.433    0         +0.103     13        --     1,394,762
   13   csr_top clock ECO, flow's report    working tree  -0.111    -0.998    +0.048     --        0      1,397,219
   13   csr_top clock ECO, sign-off slack   working tree  -0.177    -0.958    +0.059     --        --     1,397,219
   14   csr_top global route, path rule     1fa61a2       -1.676    --        --         214       --     --
   15   csr_top clock ECO, flow's report    d73637c       +0.068    0         +0.099     13        0      1,397,885
   15   csr_top sign-off                    d73637c       +0.042    0         +0.094     --        0      1,397,885
   15   both levels, project checks         d73637c       +0.043    0         +0.094     --        --     3,484,553
   16   csr_top global route, density 0.55  working tree  +0.318    0         +0.100     36        --     --
   16   csr_top routed, sign-off slack      working tree  +0.076    0         +0.044     --        --     --
   16   csr_top with run 15's clock         working tree  -1.103    -97.837   +0.069     39        0      --
   17   csr_corr release sign-off           11a068c       +0.349    0         +0.057     0         0      549,794
   17   csr_top release sign-off            11a068c       +0.042    0         +0.094     --        0      1,397,885
   17   both levels, project checks         11a068c       +0.043    0         +0.094     --        --     3,484,553
   18   csr_top ECO, run 16 rule, flow      13c5f98       +0.023    0         +0.099     17        0      1,398,902
   18   csr_top ECO, run 16 rule, sign-off  13c5f98       +0.002    0         +0.094     --        0      1,398,902
   18   both levels, run 16 rule, checks    13c5f98       +0.000    0         +0.094     --        --     3,485,571
   18   csr_top ECO, release 1.2, flow      03e9993       +0.061    0         +0.099     16        0      1,400,352
   18   csr_top ECO, release 1.2, sign-off  03e9993       +0.037    0         +0.091     --        0      1,400,352
   18   both levels, release 1.2, checks    03e9993       +0.038    0         +0.092     --        --     3,487,021
   19   csr_corr release sign-off           68584a4       +0.349    0         +0.057     0         0      549,794
   19   csr_top release sign-off            68584a4       +0.042    0         +0.094     --        0      1,397,885
   19   csr_top ECO release sign-off        68584a4       +0.037    0         +0.091     --        0      1,400,352
   19   both levels, ECO layout, checks     68584a4       +0.038    0         +0.092     --        --     3,487,021
   20   csr_top ECO 2, flow                 761a8ec       -0.017    -0.017    +0.025     14        0      1,405,322
   20   csr_top ECO 2, sign-off             761a8ec       -0.011    -0.011    +0.024     --        0      1,405,322
   21   csr_top global route, density 0.65  working tree  +0.318    0         +0.102     64        --     --
   21   csr_top global route, density 0.55  working tree  +0.356    0         --         70        --     --
   21   csr_top routed, flow's own report   working tree  +0.003    0         +0.067     64        0      --
   21   csr_top the same, sign-off slack    working tree  -0.084    -0.206    --         --        --     --
   21   csr_top more repair rounds, flow    working tree  +0.196    0         +0.068     64        0      --
   21   csr_top final, flow's own report    d4c2f88       +0.191    0         +0.064     64        0      1,421,987
   21   csr_corr sign-off                   d4c2f88       +0.349    0         +0.057     0         0      549,794
   21   csr_top sign-off                    d4c2f88       +0.054    0         +0.077     --        0      1,421,987
   21   both levels, project checks         d4c2f88       +0.053    0         +0.077     --        --     3,508,656
   22   csr_corr release sign-off           d4c2f88       +0.349    0         +0.057     0         0      549,794
   22   csr_top release sign-off            d4c2f88       +0.054    0         +0.077     --        0      1,421,987
   22   both levels, project checks         d4c2f88       +0.053    0         +0.077     --        --     3,508,656
   23   csr_top rerouted diodes, flow       working tree  -1.317    -13.829   +0.060     --        0      --
   23   csr_top router's cure, flow         working tree  -2.221    -179.154  -0.044     --        --     --
   23   csr_top ECO, cured partition, flow  working tree  -0.432    -15.642   +0.081     --        --     --
   23   csr_top diodes within 20 um, flow   working tree  +0.191    0         +0.062     64        0      1,426,859
   23   csr_top final, flow's own report    2e7d61d       +0.187    0         +0.061     64        0      1,427,485
   23   csr_top sign-off                    2e7d61d       +0.057    0         +0.080     --        0      1,427,485
   24   csr_top diodes at far gate edge     working tree  -0.192    --        +0.100     140       --     --
   24   csr_top diodes facing the driver    working tree  -0.449    -4.630    +0.094     39        0      --
   24   csr_top compare gates left free     working tree  -0.229    -0.503    +0.097     239       --     --
   24   csr_top threshold setting free      1d3694d       +0.216    0         +0.090     63        0      1,464,769
   24   csr_top sign-off, limits failed     1d3694d       +0.166    0         +0.086     --        0      --
   24   csr_corr final, flow's own report   1d3694d       +0.199    0         +0.076     0         0      550,638
   24   csr_corr sign-off                   1d3694d       +0.350    0         +0.058     0         0      550,638
   24   csr_top limits after diodes, flow   71ae352       +0.216    0         +0.090     63        0      1,464,807
   24   csr_top sign-off                    71ae352       +0.166    0         +0.086     --        0      1,464,807
   25   csr_corr release sign-off           0234901       +0.350    0         +0.058     0         0      550,638
   25   csr_top release sign-off            0234901       +0.166    0         +0.086     --        0      1,464,807
   25   both levels, project checks         0234901       +0.160    0         +0.086     --        --     3,554,850
   ===  ==================================  ============  ========  ========  =========  ========  =====  ==========
