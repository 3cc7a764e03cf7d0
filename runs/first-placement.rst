first-placement
===============

The first placement of both levels on the plan's outlines (slice widened to 240.84 x 98.01 um for
the measured area). The slice placed with +26.3 ps. The top missed by 1,003 ps with 1,111 failing
endpoints, and its global route overflowed on 3,636 edges.

.. code-block:: text

   u_bist_control.answered[6]$_DFFE_PP_/D   684.58  1687.87  -1003.28 (VIOLATED)
   u_bist_control.started[5]$_DFFE_PP_/D    684.77  1627.33   -942.56 (VIOLATED)
   u_bist_control.slice_start[7]$_DFF_P_/D  675.15  1589.44   -914.29 (VIOLATED)

Every failing group crossed the 894 um die in one cycle: the BIST idle check gathered all sixteen
station parts combinationally, the slices' BIST wires, the BIST command into the far parts'
ready logic, the reference error into STATUS, and the reset tree's single hop from the north band
to the southern slices. The handshake pins reached the far parts' clock gates through two to
three gates and up to eleven flop loads a part (-496 ps on ``acc_out_ready``).

The fix was in the RTL (top-structure). Two layout findings also followed: the scan outputs of a
slice were bunched within 5 um on the top's north edge, which caused most of the overflow, and
the outline did not keep the specification's 2:1 slice and 4:1 top proportions
(outline-and-repair).
