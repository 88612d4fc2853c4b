Clock tree, hold at FF and global route
=======================================

The placement was rebuilt from synthesis by ``make repair`` (23 minutes of placement,
63,069 cells as in r02), and the later stages were run at this commit's flow: the tree
(``flow/scripts/cts.tcl``), its hookup and repair (``cts_repair.tcl``), hold at the fast
corner alone (``hold_fast.tcl``), global route with repair (``grt.tcl``) and detailed route.

.. image:: r05_clock_tree.png

What changed against r03
------------------------

- A BUFx16f at the ``clk`` pin drives the trunk. The port's driving cell (BUFx4) had taken
  74 ps into 30 fF of wire to the tree's root buffer at the sinks' centre; it now sees 7 fF
  and takes 13 ps.
- The tree is built with the tree builder's latency balancing, which balances the gated
  branches. In r03 that balancing was turned off, because it put 20 delay buffers (340 ps)
  ahead of the AXI gate. The cause was the ``s_axi_aclk`` port, which the tree builder takes
  for a macro pin beside the AXI registers.
- The AXI gate, the five fakerams and the port are taken off the ``clk`` net for the tree.
  In a session of its own, each is then given a BUFx12f on the ``clk`` net whose arrival
  comes nearest the core registers' mean (for the gate, its registers' arrival). The port is
  driven by a buffer from the AXI leaf nearest the pin.
- Hold on the ``clk``/``axi_clk`` crossings is repaired in a session with the fast corner
  alone, and the clock report runs one corner a session.
- Global route reserves 65% of M2, 45% of M3 and 15% above (r04), and repairs setup and
  hold on its own parasitics, with the changed nets routed again.

Failures on the way
-------------------

- With the AXI gate on the ``clk`` net, the tree builder stopped in its latency balancing
  on one placement, after ``CTS-0179 No paths found for pin`` on the 128 AXI registers, with
  a C++ assertion. Taking the gate off the net for the tree avoided it.
- In the tree builder's session, timing queries crashed (signal 11) once the gate's pin had
  moved. The hookup now runs in a session of its own, and every query comes before a pin
  moves. The timer's graph is then rebuilt (``sta::network_changed``) and the constraints
  are read again.
- The func SDC sets a Tcl variable ``axi_gate``, which overwrote the script's own variable of
  that name when the SDC was read again.
- One run was lost because its script was edited while it ran. OpenROAD reads a script a
  command at a time, so the run executed a fragment of the new text.

Results
-------

The project's clock report, placement parasitics with clock wires at M5's resistance, one
corner a session (``make clock-report``):

====== ====== ============== ========= ======
domain corner insertion (ps) skew (ps) result
====== ====== ============== ========= ======
clk    SS     348.7          45.5      PASS (limits 350 and 80)
clk    FF     215.2          26.8      PASS
axi    SS     337.3          13.7      PASS (limit 420)
axi    FF     199.1          7.1       PASS
====== ====== ============== ========= ======

========================================= =============== =================================
figure                                    r03             this run
========================================= =============== =================================
setup WNS / TNS after the tree (ps)       −3.2 / −6.5     −4.7 / −4.8
hold buffers at the tree                  5,186           5,082
hold on the crossings, FF alone (ps)      unchecked       −1.0, then +10.0 with 27 buffers
setup WNS / TNS at global route (ps)      −51.0 / −2,268  −55.1 / −2,369, then −19.9 / −206
cells, taps aside                         69,734          70,009
global route overflow                     0               0
========================================= =============== =================================

Global route's use of each layer after repair: M2 48%, M3 32%, M4 31%, M5 10%, M6 13%,
M7 2%. The worst setup path at global route runs within the first lane's multiplier
(``u_eq.g_lane[0].u_lane.x_op`` to ``re_low``).

Unchecked
---------

- Insertion delay at SS has 1.3 ps of margin on the placement estimate, so the routed
  figure decides.
- The 5,082 hold buffers were not broken down by path type.
