========
place-01
========

Before the RTL was complete, the floorplan, grid, scan and IR scripts were run on a stub top with
the real ports, the 13 macros, the three block clock gates and about 8,700 flops of registered
logic. The stub is not kept.

Macro rows
==========

The first stub gave a core too narrow for the line-macro rows, and the macro script refused it::

    Error: macro_place.tcl, 6 line macro rows end at 136.49 um, past 90% of the core width

The rows need a core at least 152.3 um wide, so the stub was grown. The full design is wider
(156.0 um). place_macro then lifted a north-row macro 0.022 um past the core edge when it put the
pins on M4 tracks::

    [ERROR MPL-0041] Couldn't place gen_data\[5\].u_macro. Found overlap with other macros

The north row now starts one M4 pitch (0.048 um) below the core edge.

Grid and IR estimate
====================

The first grid, sized from a sheet model of the bump map, read close to the limit of 2.4%::

    VDD worst drop 14.60 mV, 2.09% of 0.70 V
    VSS worst drop 14.70 mV, 2.10% of 0.70 V

Two faults in the estimate were found. PSM counted 39.8 of 44.5 mW until global_connect was run
on the placed database, because port and repair buffers had no supply connection. With ideal
clocks the timer also charged a whole gated clock net to its clock gate, which made hot spots of
10 to 15 mV. The estimate now spreads the planned 15 mW of cells by area and adds each macro's
figure. After both fixes the sheet model still read about 1.6 times low, so the grid is sized for
a third of the limit.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - M8 and M9 1.6 um every 5.84 um, M7 0.288 um every 10.8 um
     - 1.59%
     - 2.06%
   * - M8 and M9 1.6 um every 4.48 um, M7 0.288 um every 10.8 um
     - 1.19%
     - 1.47%
   * - M8 and M9 1.6 um every 4.40 um, M7 0.288 um every 5.4 um (kept)
     - 1.19%
     - 1.42%

These figures are estimates: cell power is the planned 15 mW spread by area, and the macros carry
the specification's IR figures. Signoff's ir check on a routed block has not been run.
