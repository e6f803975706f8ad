Metal-only ECO of release 1.2: trial layouts
============================================

Release 1.2 adds ``STATUS.OFS_RANGE`` (interface, ``STATUS``) on the
release 1.1.1 layout (database ``496c7111...``) with spare cells alone. The
new RTL was synthesized as the base was, ``scripts/eco_netlist.py diff``
found one changed register (``u_regs.reply_data[7]``) and one new one
(``u_regs.ofs_range``), and the patch of 15 gates of the new netlist was
mapped onto the kit (``tools/eco_map.tcl``) and placed on spares. Each
trial below ran ``flow/eco_metal.tcl`` and ``flow/eco_metal_timing.tcl``
on a copy of the base database with 4 threads, in about 25 s and 20 s a
mode, and was read with ``scripts/eco_report.py``.

The first edit lists tapped each signal on the base net nearest
``u_regs``. Those were buffered copies of the offset bits that run 100 to
200 um on M5 to M7. Routed again on M2 to M4 they lost that wire (94 M5
shapes removed) and the flag path missed setup by 88.6 ps at SS. Keeping
the wire of every net that only gains a pin, with no layer range on it,
let the router add 149 M5 shapes instead.

The taps were then moved beside their source register (``u_est.offset_q``
for the compare), with a penalty of 100 um on a net that runs above M4 in
the base. Twelve offset bits are tapped on nets that keep to M1 to M4. Bits
7, 11, 12 and 13 have no such net: they are tapped on the register's own
output net, which keeps its wire and gains a branch. The greedy placement
still spread the flag's cone over six clusters and buffered the local loads
of a long net behind its chain, so the flag's own loop ran through c24,
c25, c26 and c12 and missed setup by 154.7 ps. A refinement pass that moves
each spare to the free spare of its cell that shortens its nets, and a
buffer chain that carries only the loads beyond 80 um from the driver,
brought every path through the changed nets to a positive slack.

.. list-table::
   :header-rows: 1

   * - Trial
     - Taps above M4
     - Worst setup at SS
     - Masks changed above M4
   * - taps nearest ``u_regs``, nets routed anew on M2 to M4
     - 19 of 32
     - -88.6 ps
     - M5 to M7 (shapes removed)
   * - taps at the source, greedy placement
     - 4
     - -154.7 ps
     - M5 to M7
   * - taps at the source, refined placement, near loads unbuffered
     - 4
     - +81.2 ps (paths through the changed nets)
     - M5 to M7

In the last trial the router moves 24 neighbouring nets to make way, and
the four tapped register nets gain branches, so M5 to M7 and their vias
change on 28 nets. Two attempts to keep the neighbours in place did not
change that list: marking every other net dont_touch before the detailed
route, and global routing with congestion allowed. The incremental global
route takes parts of their wires off before the detailed route starts.
Routing every other net on M2 to M4 raised the router's first count of
violations from 19 to 81 and moved more of them, and global routing with
infinite capacity let the new nets onto M5 and M6. Neither was kept.

The sign-off configuration of the release therefore holds the layers that
the change leaves as they were: M8 and M9 with their vias V7 and V8, the
supply mesh. ``signoff run --only frozen,structure,equiv`` on the layout
that ``make release`` built from the last trial's edit list passed:
``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``clock_tree``
with 0 changes, and M8, M9, V7 and V8 with 0 changes.
