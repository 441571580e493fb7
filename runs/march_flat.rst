March on the routed netlists of all levels
==========================================

The sign-off's gate-level simulation runs the bench on one level's netlist at
a time, with the other levels as RTL. ``make check-march-flat`` runs the march
on the final netlists of all three levels together. The top's netlist, the
slice's and the release partition's are written from their final DEF files,
and the four slice instances and the release instance of the top bind to the
partitions' own netlists, with the ASAP7 cell models and the register file
models beside them. Of the RTL only the package is read.

Runs
----

The layouts were the final stages kept at commit ``0b5011d``. Each run took
about two seconds in the simulator.

.. code-block:: text

   march flat: rob_top.final.v holds 4 rob_slice and 1 rob_release, bound to rob_slice.final.v and rob_release.final.v
   ok   march bist: BIST_CYCLES 1290 of 12000, fail bits 000000000
   ok   march bist_fault u_slice2-g_bank6-u_bank: BIST_CYCLES 1290 of 12000, fail bits 000400000
   ok   march bist_fault u_release-u_counters-u_pipe0: BIST_CYCLES 1290 of 12000, fail bits 400000000
   PASS march flat: 3 runs, march 1290 cycles of 12000

========================================== ========= ============= ===========
Run                                        Fail flag BIST_CYCLES   Result
========================================== ========= ============= ===========
``bist``, clean macros                     none      1,290         pass
stuck bit 43 at 0, slice 2 macro 6         22 alone  1,290         pass
stuck bit 5 at 1, release counter macro 0  34 alone  1,290         pass
========================================== ========= ============= ===========

The march takes the same 1,290 cycles as on the RTL, against the goal of
12,000. The clean run also passes the rest of the ``bist`` run on the routed
netlists: a second start in mid-march, the core reset after it, traffic and
the counters, and the register reset.

The stuck bit is placed through the register file model's own fault option,
whose instance pattern compares letters and digits only, so the flattened
names of the routed netlists (``\g_bank[6].u_bank.u_sram.u_macro``) match as
the RTL's do. The bench was not changed.

Self-test
---------

``make selftest-march-flat`` passed, every case failing with its own message:

.. code-block:: text

   caught march_rtl_wrong_macro: FAIL march bist_fault u_slice2-g_bank6-u_bank: fail bits 000400000, expected bit 21 alone
   caught march_rtl_over_limit: FAIL march bist: BIST_CYCLES 1290, over the limit of 1000 or zero
   caught march_rtl_no_result: FAIL march latency: no march result (fail bits '', cycles '')
   caught march_missing_netlist: FAIL march bist: no file .../selftest-march/missing.v
   caught march_flat_wrong_slice_macro: FAIL march bist_fault u_slice2-g_bank6-u_bank: fail bits 000400000, expected bit 23 alone
   caught march_flat_wrong_release_macro: FAIL march bist_fault u_release-u_counters-u_pipe0: fail bits 400000000, expected bit 35 alone
   caught march_flat_timeout: FAIL march bist: timed out after 0.2 s

The last three need the routed layouts. With an empty build folder, as in
CI, the target reports them as not run and passes on the first four.

As a further look that the flat run simulates the routed gates, read data
bit 63 of slice macro 6 was cut in a copy of the slice's netlist. The clean
run then failed on unknown egress data and ended with the fail flags of
macro 6 unknown in all four slices (``0X0X0X0X0``). That copy was not kept.
