======
eco-03
======

A fourth try at the 43 corner spacings that the ECO's routing round left in route-05's final
database (runs/eco-02.rst): the line ends are found in the block by the router's checker and
extended, instead of being routed again. It ran on a copy of route-05's build (RTL of commit
e614b5c, flow of commit 20bc1e9), with ``make eco`` of the working tree and the routing round on
4 threads instead of 14, beside other runs.

Cause
=====

Each corner spacing lies between a line end that the scratch router made and a held line end on
the next track, 18 nm away across the tracks and 0 to 8 nm apart along them, so the two corners
stand 18.0 to 19.7 nm apart against the 20 nm of the tech LEF's corner-spacing rule on M2 and M3
and the kit's M2.S.6 and M3.S.6. The scratch router holds every unchanged net as special shapes
and does not count corner spacing against them. Two examples from the scratch block's DEF (nm)::

    Corner Spacing/M3: _01797_ and net15316 at 89.019 81.403 um
        net15316 (routed)  M3 wire   88992 81267 89010 81396, via enclosure to y 81403
        _01797_ (held)     M3 via    89028 81403 89046 81437
    Corner Spacing/M3: _00246_ and _00248_ at 120.015 62.538 um
        _00246_ (routed)   M3 via    120024 62539 120042 62573
        _00248_ (held)     M3 via    119988 62509 120006 62537

Fix
===

flow/eco_patch.tcl writes the block with the copied wires, runs the router's checker
(``drt::check_drc``, flow/eco_check.tcl) over the die in a session of its own on gcells of 2 um,
and ``flow/eco_held.py patch`` turns every corner spacing between a routed and a held net into a
patch on the routed net's line end: a rectangle of the wire's width that extends the end along
its track until it overlaps the held shape by 4 nm. The two ends then run side by side at the
track spacing (18 nm), which both rule sets allow. The wires of the routed nets are built again
with their patches, and the check is run once more. The global-route gcells are kept in the
block, because on them the checker reads a wire along a gcell edge as line ends of its own.

The routing round on route-05's repair rounds gave route-05's sequence (13 markers in round 1,
0 in round 2 with _15581_ and net9808 routed again), then::

    eco check: 197 markers in the block
    eco patch: 43 corner spacings between routed and held wires in .../check_copied.rpt, 43 line ends of 15 nets extended
    eco check: 154 markers in the block
    eco patch: 0 corner spacings between routed and held wires in .../check_patched.rpt, 0 line ends of 0 nets extended

The 154 markers left are those of route-05's routed database before the ECO as well: single-net
markers at gcell edges, which signoff's routing check does not read. The patches are 4 to 12 nm
long.

``signoff run signoff/vsdb.toml --only routing,drc -j 2`` on the patched final database, with
route-05's pending rows still listed::

    FAIL  routing      6 of 7 items passed, 444 s
            fail pending/*: nothing fails under the pending row vsdb:routing: remove the row
    FAIL  drc          3 of 4 items passed, 966 s
            fail pending/*: nothing fails under the pending row vsdb:drc: remove the row

Both checks pass, so the rows vsdb:routing and vsdb:drc are removed from signoff/pending.

.. list-table::
   :header-rows: 1

   * - figure
     - route-05 final
     - patched
   * - corner spacings, signoff routing (M2, M3)
     - 13, 30
     - 0, 0
   * - M2.S.6, M3.S.6 in the kit's deck (signoff drc)
     - 8, 14
     - 0, 0
   * - router's check in the block, markers
     - 197
     - 154

Not run here: the rest of signoff and the own checks on the patched database. A patch adds at most
12 nm of M2 or M3 to a net, and the whole run is left to the next ``make signoff``.

The whole run was then made in release 1.0 from a clean checkout of commit 9d945e0, whose ECO
patched the same 43 line ends and whose signoff run passed (runs/release-1.0.rst).
