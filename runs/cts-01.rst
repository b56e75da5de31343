======
cts-01
======

A first trial of the clock-tree stage on the placed database of place-06, to test the step that
reads the constraints again once the tree is built (flow/cts_post.tcl). It was stopped, so no
clock-tree database exists.

The first attempt crashed when the constraints were read the second time::

    source /work/main/flow/cts_post.tcl
    Signal 11 received
     2# sta::VertexInEdgeIterator::VertexInEdgeIterator(sta::Vertex*, sta::Graph const*)
     4# sta::Sta::delaysInvalidFromFanin(sta::Port const*)

It was traced to ``set_load 10 [get_ports *]``: a load on input ports crashes OpenSTA when it is
set again on a placed design. The constraints now load the outputs only, and the inputs keep
their BUFx4 driver.

The second attempt read the constraints against the tree and started repair::

    [INFO RSZ-0094] Found 7874 endpoints with setup violations.
           0* | ... | -610.207 |   -61596.4 |  -593637.4 |   7874 | u_status_sync.first_stage\[6\]$_DFF_P_
          60* | ... | -347.543 |   -61105.4 |  -311402.7 |   7874 | u_pipe_gate.u_icg/ENA
         120* | ... | -297.641 |   -60850.8 |  -342167.5 |   7874 | u_drain_gate.u_icg/SE

It was stopped after 9 minutes at -276 ps. The worst endpoints are the scan_en pins (SE) and the
block gates' enables, timed at 1 GHz against a built tree because the flow leaves scan_en free.
The clock-tree stage needs its own settings (macro clock pins on the register tree, clock wire RC,
placement of the AXI gate) and a decision on how fast scan_en must be inside the flow. That is
the next piece of work.
