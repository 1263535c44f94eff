.. ==========================================================================
.. 07_project_checks.rst: the project's own checks on the final layouts
.. ==========================================================================

=====================================================
Run 07: project checks on the final layouts
=====================================================

``make checks`` ran on the routed layouts of run 05 (``csr_corr``) and
run 06 (``csr_top``, commit a1a8cbf), with the parasitics that their
sign-off runs extracted. It took about 20 minutes on 4 threads and ended
with failures, which stand in ``signoff/pending``.

.. table:: Project checks

   ==================  ===================================  ===================
   Check               Figure                               Verdict
   ==================  ===================================  ===================
   tap spread          20 ps (limit 100 ps)                 pass
   insertion, flat     2.709 ns (limit 5.1 ns)              pass
   skew, flat          0.743 ns (limit 0.8 ns)              pass
   register spread     0.412 ns at the top (plan 0.3 ns)    fail
   SRAM clock lead     0.055 to 0.518 ns (plan 0.3 to 0.5)  fail
   parasitics          31 top drivers without               fail
   hold-buffer area    0.72% of 3,443,693 um2 (limit 2%)    pass
   flat setup, func    -1.745 ns at slow                    fail
   flat hold, shift    +0.020 ns at fast, both modes        pass
   electromigration    partition pass, top not judged       fail
   scan shift          21 chains, every bit out on time     pass
   four-state reset    controls known in 600 cycles         pass
   ==================  ===================================  ===================

Some lines from the reports::

   PASS  tap spread flat      20 ps (limit 100 ps), taps 0.729 0.744 0.724 0.724
   FAIL  register spread flat 0.412 ns (limit 0.3 ns)
   PASS  hold area design     24763 um2 of 3443693 um2, 0.72% (limit 2.0%), 4 partitions counted
   FAIL  flat setup func slow WNS -1.745 ns, TNS -155.477 ns
   FAIL  em top VDD           cannot read build/signoff/csr_top_full/ir/VDD.current.csv

The flat setup miss is the top's own miss on the wires from the snapshot
banks to the output stage (run 06). The partition's paths add nothing to
it. The register spread and the SRAM leads follow from the top's subtrees,
which the tree builder balanced to 0.74 ns of skew but not to the planned
0.3 ns among the registers. Electromigration at the top needs the supply
currents of a sign-off power run, which did not run (run 06). The clock
slew check found no clock-path slew limit in the constraints, so it measured
nothing.
