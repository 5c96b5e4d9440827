Clock tree, global route and the slice outline
==============================================

The slice was taken through clock tree and global route on the planned
outline and on larger ones, to find what the 32,977-cell slice of commit
f45d905 needs (try A used the 33,471-cell netlist before the last clock-gating
change). Every try keeps the plan's structure: SRAM strips on the west side
with bands M and S between them, the logic column on the east side, the GMII
gap at the south-east corner. Density is cells and macros over the slice's
core. Placed slack is with ideal clocks; global-route slack is after the tree.

====  ==========================================  =======  ========  ==========  ==============
Try   Outline and change                          Density  Placed    Global      Overflow
                                                           WNS (ns)  route WNS   (tracks)
                                                                     (ns)
====  ==========================================  =======  ========  ==========  ==============
A     planned 1,270 x 1,150 um                    89%      +0.77     -0.27       9,474
B     1,398 x 1,278 um                            73%      +0.89     +0.71       2,020
C     1,462 x 1,342 um                            66%      +0.99     +0.67       2,134
E     C, via stacks to the straps of 4 cuts       66%      +0.98     +0.63       187
F     planned, via stacks of 4 cuts               89%      +0.92     -1.96       1,140
H     C, via stacks of 4 cuts, hold repair        66%      +0.97     +0.72       70
====  ==========================================  =======  ========  ==========  ==============

On the planned outline the overflow sits where bands S and M open into the
logic column, east of ``u_desc`` and ``u_fb_p``, mostly on vertical Metal2.
Growing the slice alone barely helped (B, C). The congestion map showed the
congested edges beside the supply straps: the via stacks from Metal1 to
TopMetal1 were as wide as the 10 um straps and closed Metal2 and Metal4 under
each one. Limiting the stacks to four cuts took the overflow from 2,162 to
187 (E), and to 70 with hold repair on the routes (H). In H the router reports
free tracks on every edge and routes without allowing congestion, but by the
strict reading the 70 tracks over adjusted capacity are not zero overflow.
After the tree, the SRAM clock pins run 0.43 to 0.51 ns ahead of the mean
register arrival (the plan allows up to 0.5 ns), with 2,411 tree buffers,
fanout at most 8 and 117 ps of skew at the registers.

The slice needs about 1,462 x 1,342 um. Four such slices give a 4:1 block of
5,968 x 1,492 um, 8.90 mm2, over the specification's 7 mm2. The planned
outline stays the default in the flow (the grown one is selected with
``SLICE_OUTLINE=grown``), so the outline miss stands open until the slice
loses about a third of its cell area or the limit changes.

Not run: the top's placement on the grown outline, detailed routing, hold
repair at the fast corner, and static IR drop since the via change.
