.. ==========================================================================
.. README.rst: table of implementation runs
.. ==========================================================================

====
Runs
====

Each run that decided something has a record in this folder. The table
gives the figures of each, at the slow corner unless stated.

.. table:: Runs

   ===  =========================  ==========  ========  ========  ========  ========  =====  ==============
   Run  Level and stage reached    Commit      WNS (ns)  TNS (ns)  Hold (ns) Overflow  DRC    Area (um2)
   ===  =========================  ==========  ========  ========  ========  ========  =====  ==============
   01   csr_corr synthesis         05ef661     +0.007    0         --        --        --     456,043
   ===  =========================  ==========  ========  ========  ========  ========  =====  ==============
