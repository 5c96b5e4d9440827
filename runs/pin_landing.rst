Pin landings at the slices' south edge
======================================

The top's whole sign-off run of commit 572dea5 found four Metal2 spacing
markers (M2.b, 0.21 um) on the slices' south edge, at y = 20.26 um, where the
router had reported none. All four sit on the same pin of each slice,
``gmii_txd[3]`` at 1,209.02 um from the slice's west edge (mirrored in
``u_port2`` and ``u_port3``):

.. code-block:: text

   M2.b  (1253.806,20.26;1254.02,20.26)|(1254.02,20.275;1254.015,20.275)
   M2.b  (2553.98,20.26;2554.02,20.26)|(2554.02,20.275;2554.015,20.275)
   M2.b  (2725.98,20.26;2726.194,20.26)|(2725.985,20.275;2725.98,20.275)
   M2.b  (4025.98,20.26;4026.194,20.26)|(4025.985,20.275;4025.98,20.275)

Cause
-----

The pin is 0.20 um wide and runs 1.2 um into the slice. The slice's own
router lands on it with a Via1 whose Metal2 enclosure is 0.21 um wide, from
0.275 to 0.565 um above the edge, so the enclosure stands 5 nm proud of the
pin on each side. The top comes up on its own track 0.36 um west of the pin
and joins it with a short Metal2 jog from 0.06 to 0.26 um. The jog's top edge
and the enclosure's lower edge then lie 15 nm apart over those 5 nm, a notch
in one polygon.

The slice's outline view had its obstruction opened over every pin and its
spacing (the fix for the north edge in ``specified_closure.rst``). The
enclosure lies inside that opening, so the router at the top saw neither an
obstruction nor the pin's net there and could not know of the notch.

Fix
---

``flow/abstract_pins.py`` now adds to each pin of the view the metal of the
slice's GDS that touches the pin within its spacing, as part of the pin. The
router then sees that metal as the pin's net and treats the jog against it as
one polygon. On the layout of this change it added 300 shapes to 228 of the
283 signal pin rectangles, most of them such 5 nm strips, a few of them
landing pads beside the pin. The slice's layout does not change; the top is
placed and routed again against the new view.

Result
------

Flow at six threads from this change, top level (the slice is unchanged):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (572dea5)
     - After
   * - Setup WNS, routed
     - +1.23 ns
     - +1.36 ns
   * - Hold WNS, routed
     - +0.13 ns
     - +0.09 ns
   * - Global route overflow
     - 684 tracks on 522 edges, none short
     - 864 tracks on 637 edges, 137 short of tracks
   * - Router violations
     - 0
     - 0
   * - Metal2 spacing within 2 um of the slices' edges (own probe)
     - 4
     - 0

Sign-off's DRC of the top on this layout (``signoff run signoff/tsn_tx.toml
--only drc``, with the slice's passing whole run of the unchanged slice
beside it, so the slices were checked as black boxes) found no marker. The
only failing item was the pending row itself, which is therefore removed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1171 s
           fail pending/rule/M2.b: nothing fails under the pending row tsn_tx:drc:rule/M2.b: remove the row
