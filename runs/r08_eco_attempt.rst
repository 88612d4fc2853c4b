ECO on the routed database, not finished
========================================

This run tries to close the last sign-off misses of r07 on its routed database: hold by
0.006 ps at ``u_axil.refused_count[1]_reg/SI`` at SS, 10 slew misses and 6 ``scan_out`` ports
without a buffer. The script is ``flow/scripts/eco.tcl``, run as ``make eco ECO_REPAIR=1``.
It was stopped before it ended, so the committed flow keeps ``ECO_REPAIR = 0``,
which repairs only real hold misses and leaves r07's layout as it is.

What the slow session did
-------------------------

- Output buffers: 81 ports took a ``BUFx2`` at the pin, every output that a buffer alone did
  not drive (the composite output, the AXI read and response channels, ``scan_out``).
- Slew: ``repair_design`` on the extracted layout found 5 nets over the limit and put in 6
  buffers. It worked without estimated parasitics (EST-0027), as expected on a read SPEF.
- Hold at a 5 ps margin: 1 endpoint, ``u_axil.refused_count[1]_reg/SI``, went from +2.37 to
  +19.82 ps with one buffer.

That made 88 new cells, placed among locked ones. The router then took up the whole block
again, not only the changed nets::

    [INFO DRT-0184] Done with 300472 vertical wires in 8 frboxes and 216673 horizontal wires
    [ERROR DRT-1231] Pin u_eq.u_rf.coef\[162\]_reg/SE does not have access point
    Error: eco.tcl, 167 DRT-1231

========= ====================================================== ========== ================
try       change                                                 pass 0     result
========= ====================================================== ========== ================
1         as above                                               18 min     DRT-1231 at 90%
2         one free site each side of the new cells               20 min     DRT-1231 at 90%,
                                                                            same pin
3         the failing net (``net3002``, a scan enable net that   20 min     994 violations
          the ECO did not touch) loses its wires, router again              after pass 0
========= ====================================================== ========== ================

The stage now catches DRT-1231, reads the pin from its own log, removes that net's wires and
runs the router again, up to three times. The third try passed pin access and ended its
first pass with 994 violations, against 14,376 for the first pass of the full route. It was
stopped 19 minutes into its second pass, at 740 violations with 90% of that pass done, to
leave the machine to the CI check before the session's end.

Diagnosis
---------

- The router did not keep the routed nets: its track assignment covered all 300,000 wires,
  and its first pass took as long as in the full route. The incremental global route in a
  fresh session appears to give every net a guide, which was not traced further. An ECO with
  buffers then costs about as much as the route itself (1 h 42 min in r07), so it has to
  start early in a session.
- The pin that lost its access was on a net the ECO did not change, so padding the new
  cells did not help. Removing that net's wires did.
- The output buffers are more than sign-off asked for (6), because every output without a
  buffer took one. The composite output had +256 ps of setup slack in r07, so its extra
  buffer delay is not expected to matter, but that was not measured.

Not checked
-----------

No database, timing, DRC or sign-off figure came out of this run. The pending rows of r07
stand.
