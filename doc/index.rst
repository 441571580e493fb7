Iserlohn-ROB
============

Iserlohn-ROB is the egress reorder unit of a router network processor. It
takes out-of-order completions from the packet engines and releases each
ordering domain's descriptors to the traffic manager in sequence order, one
per cycle at 1.0625 GHz in ASAP7.

====================================================  ==========================================
Document                                              Contents
====================================================  ==========================================
`Specification <specification.rst>`_                  the design, its floorplan and clocking,
                                                      and the derivation of its sizes and margins
`Interface <interface.rst>`_                          ports, registers, counters, resets and the
                                                      outcome of requests that meet
`Integration notes <integration.rst>`_                pins, clocks, partition budgets, resets,
                                                      credits, power and hand-off views
`Test <test.rst>`_                                    memory test, collars, BIST fail bit map
                                                      and scan chains for the test team
`Design review <design_review.rst>`_                  review findings, their fixes and the runs
                                                      that cover them
`Model checking <model_checking.rst>`_                Murphi models of the ordering rules and the
                                                      grant loop, their sizes and findings
====================================================  ==========================================
