Trial: hold fix on the routed database with the other wires held
=================================================================

Not part of the build. ``eco_hold.tcl`` and ``eco_hold.py`` were written as a
flow stage after the transition fix: put a ``BUFx2`` ahead of every scan input
whose hold slack at the fast corner is under 8 ps, and route only the changed
nets, so that the clock trunks and every other wire stay as routed. The
detailed router's own passes cover the whole block, and on the routed ``.odb``
with the other nets made special it crashed (``runs/trials/hold_special_nets.tcl``),
so the routing runs in a scratch database read from DEF, in which every held
net is turned into special wires of the same shapes (wire rectangles with
their end extensions, vias and patches), and the routed wires are copied back
into the database by the wire encoder.

It was run step by step in the eighth layout's work folder, with
ORFS's ``run`` target and eight threads:

* ``plan``, on the flow's own extraction, found the same 44 scan inputs under
  8 ps as sign-off's parasitics (worst +1.8 ps), and no other endpoint.
* ``apply`` put 44 buffers in, placed them with every other cell held
  (``check_placement`` passed), and gave the 88 changed nets guides by
  incremental global routing.
* ``route`` with only those 88 nets to route and 99,524 nets held ended its
  64 passes with 12 to 15 violations (shorts and spacing on M2 and M3 beside
  the buffers): held wire over a buffer leaves its pins no free track. With
  every signal net whose M1 to M4 wire runs within 0.5 um of a buffer released
  to be routed again (1,152 nets, clock nets never), the router went from
  1,912 violations to 8 in four passes and stayed at 8 (shorts, spacing and
  end-of-line keep-out on M2, between released nets and two held ones) to its
  twentieth pass. A second ``detailed_route`` in the same session, after the
  two held nets were released, stopped with DRT-0053 (``updateGCWorker cannot
  find frNet in DRWorker``) and DRT-0002.

``splice`` and ``count`` were therefore not run, no database was written, and
the hold at the fast corner stays +1.8 ps. What is left to try: release the
nets that a violation names and route again in a new session that reads the
DEF afresh, or release a wider window around each buffer from the start.
