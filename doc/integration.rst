Integration notes
=================

Libeccio-DUC is delivered as one flat ASAP7 hard macro, ``libeccio_duc``, for eight
instances on the SoC, one per transmit antenna. These notes give what the SoC needs to
place, clock, reset and power each instance. The ports and registers are in the interface
specification.

Views
-----

``make views`` builds the hand-off views from the final database into ``build/flow/views/``:

============ ==================================================== ===================================
view         file                                                 note
============ ==================================================== ===================================
layout       ``build/flow/views/libeccio_duc.gds``                kit cells and macros as instances
abstract     ``build/flow/views/libeccio_duc.lef``                pins, obstructions on M1 to M9
timing       ``build/flow/views/libeccio_duc_{ss,ff}.lib``        each written in a session of its own
netlist      ``build/flow/views/libeccio_duc.v``                  flat, with scan
parasitics   ``build/flow/views/libeccio_duc_{ss,ff}.spef``
constraints  ``build/flow/views/libeccio_duc_{func,shift}.sdc``
============ ==================================================== ===================================

The Liberty views are written from SDC files without ``set_driving_cell``, because the
timing model would otherwise count the port's driver into every arc.

Clocks
------

- ``clk`` enters on the west edge within 5 µm of the southwest corner. The clock generator
  should sit at that corner. The tree inside is built for an insertion delay of at most
  350 ps, which the SoC must account for when it balances the eight instances against each
  other.
- ``s_axi_aclk`` is ``clk``/2, forwarded from the internal AXI clock gate. The SoC's AXI
  bridge for this instance must be clocked from it, because the AXI ports are timed
  against it (940 ps outside each way).
- ``s_axi_aclk`` stops while ``rst_n`` is low.

Resets
------

- ``rst_n`` and ``s_axi_aresetn`` are asynchronous, active low, at least 4 ``clk`` cycles
  long. Both are synchronized inside.
- The AXI bridge must take its reset from ``s_axi_aresetn_out``, which is registered on
  ``s_axi_aclk``. It is asserted for at least two ``s_axi_aclk`` edges after every request
  on ``s_axi_aresetn``, including one that lies inside or ends with a core reset. A bridge
  reset from ``s_axi_aresetn`` directly can miss its reset, because ``s_axi_aclk`` does not
  run during a core reset.
- An AXI reset alone leaves the datapath running. A core reset stops it and returns every
  setting and coefficient to its reset value.

Test
----

- ``test_mode`` = 1 holds both resets inactive and ungates the AXI clock. ``scan_en`` = 1
  shifts. Eight chains run from ``scan_in[i]`` to ``scan_out[i]``, and every flip-flop is on
  a chain. Shift runs at 100 MHz.
- In functional mode ``scan_en`` and ``test_mode`` must be tied low.

Power
-----

- The supply pins are the VDD and VSS straps on M9. The grid below them is M8 and M9
  straps, M5 and M6 straps and M1 and M2 follow-pins. M8 and M9 are used for power only.
- The static drop limit of 3% per rail is met by the block alone with supply points on its
  M9 straps. The SoC's own grid drop adds to it, so the SoC's share of the supply budget
  must be set with that in mind.
