.. ==========================================================================
.. 01_first_synthesis.rst: partition cell count and the choice of TAPS
.. ==========================================================================

=====================================
Run 01: first synthesis of csr_corr
=====================================

The partition was synthesized on its own at the slow corner (1.08 V,
125 C) with the 6.45 ns clock, the technology and cell LEFs in place of a
wire-load model, clock-gate inference and registers kept. Commit 05ef661
holds the RTL, with the size parameter varied in a scratch copy.

At the planned 256 taps the partition came to 39,927 cells, 54% over the
estimate of 26,000. The kit has no full-adder cell, so every adder bit of the
tree costs four to five cells. The trial counts at other sizes were these.

.. table:: Partition size against TAPS

   ======  ======  ==========  ==============  ================
   TAPS    Cells   Registers   Area (um2)      Slack est. (ns)
   ======  ======  ==========  ==============  ================
   128     19,892  3,323       353,168         +0.02
   160     24,883  4,145       434,134         +0.02
   168     26,327  4,355       456,043         +0.007
   176     27,336  4,542       472,331         +0.005
   256     39,927  6,557       674,666         +0.03
   ======  ======  ==========  ==============  ================

The specification sets TAPS to the value that comes nearest the planned
size. The output budget also needs 4 x TAPS to be a multiple of 32, or the
floors in the path and window counts leave the stream short of 800 beats per
1,023 cycles. Of those values, 168 comes nearest (1.3% over), so TAPS = 168.
The longest code is then 671 chips, with 21 paths and a 168-bin window.

The worst path in every trial runs from the active-tap register through the
tap mask into the first adder stage. It is the path to watch after
placement.
