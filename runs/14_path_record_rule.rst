.. ==========================================================================
.. 14_path_record_rule.rst: path record cut rule, RTL passed, layout failed
.. ==========================================================================

===================================================================
Run 14: a path record cut only by overwriting, and the top's layout
===================================================================

The testbench runs ``drop63`` and ``dropstall`` fail on the released RTL
(specification, section 3.11). Commit 1fa61a2 changed the path list so that
a path record is cut only when a later extraction overwrites an entry that
the record has not yet sent, and so that a waiting record goes out before a
newer one. The RTL passed the testbench, but the top's layout of the new
netlist did not route, and commit 55ca208 took the change back. The design
stays as released.

1 RTL and testbench
===================

The change added two flops to ``csr_path_list``. With it, the testbench
runs of ``make ci-bench`` gave these results.

.. table:: Testbench runs on the changed RTL

   ======================================  ========================================
   Run                                     Result
   ======================================  ========================================
   ``drop63_20``                           pass; path record 15 ends whole
   ``dropstall_19``                        fail; snapshot records 15 and 16 cut
                                           after 329 of 336 and 23 of 32 beats,
                                           every path record whole
   the seven other random-start runs       pass
   ``pathwait_21`` (new)                   pass; the extractor without its wait
                                           for the path list fails it (list cut
                                           after 2 beats, 43 path beats wrong)
   unit bench of the path list (new)       pass, 11 directed cases and 8 seeds;
                                           the previous rule fails it with
                                           11,081 errors, an off-by-one copy
                                           with 2,064
   ======================================  ========================================

The remaining ``dropstall`` miss comes from the snapshot records'
deadlines: the stall runs 29 cycles into the first 63-chip period, whose
own stall allowance (section 8.2) is about zero.

2 Layout
========

Synthesis gave 50,625 cells against 50,505. The top's first global route,
before repair, then overflowed on 98 to 138 edges against 27 for the
released netlist, and after repair on 146 to 214, over the make file's
limit of 50.

.. table:: Global route of the changed netlist

   ==============================================  ========  ========  ========
   Clock tree scripts                              Overflow  Overflow  WNS (ns)
                                                   first     repaired  repaired
   ==============================================  ========  ========  ========
   released (run 12 netlist, for reference)        27        29        +0.368
   released                                        121       214       -1.676
   regions lifted, buffers inside joining          98        147       -1.252
   regions lifted, all joining, gates moved        138       146       -2.518
   ==============================================  ========  ========  ========

The overflow lies in channel A between x = 2,000 and 2,400 um, above
snapshot banks 2 and 3. In that box the new placement holds 127 cells of
``u_extractor`` against 13, and 1 of ``u_snap_reader`` against 182, and the
congestion report names clock nets 197 times in its 147
entries. The worst path after repair runs inside ``u_snap_reader``, where a
``sg13g2_a22oi_1`` drives a wire of 2.68 ns.

The placement of the free logic of channel A moves as a whole with a small
change of the netlist, and the released netlist routed with little room to
spare (29 edges against 50). Holding the extractor and the readers in
regions of their own was not tried in this run.

3 Found on the way
==================

A scratch unit bench of the path list (not kept) and a reading of the RTL
show that the released path list can drop a whole path record. When a
record becomes ready in the cycle in which the sender has gone idle while
another record waits, the new record starts and the waiting one is lost
without a beat. Three records must then be in flight, which takes a
recorder stall of about a period. The change above fixed it too. The
specification, section 3.11, lists it.
