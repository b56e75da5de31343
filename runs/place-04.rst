========
place-04
========

The first placement of the full RTL, with an eight-line window.

Synthesis gave 53,409 cells with 13,691 flops, 10% above the planned 48,000. Placement timing at
SS with ideal clocks was positive, and the two worst paths ended in the window::

     7.9  u_align.cb_line_addr[38]/QN -> _85594_/ENA   (Yosys clock gate over u_window.entry_idle[1][3:0])
     9.4  u_align.cb_line_addr[38]/QN -> u_window.write_order[23]/D

The window's compare, hit and allocate decision in CB was within 10 ps of the period, and it ends
on register-group clock gates that the clock tree will clock earlier than the flops.

The window's own test showed that an entry closes once it has not been written for CLOSE_IDLE
cycles, and with one line write a cycle at most CLOSE_IDLE entries are ever open. At the reset
value of 4, entries beyond four add no merging. WINDOW_LINES was therefore set to 4 (place-06),
which also brings the cell count nearest the plan.

.. list-table::
   :header-rows: 1

   * - WINDOW_LINES
     - window flops
     - window cells (ASAP7, alone)
   * - 4
     - 589
     - 3,450
   * - 8
     - 1,115
     - 5,903
   * - 16
     - 2,215
     - 11,330
