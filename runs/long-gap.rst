Tracker across a long gap
=========================

The long-gap runs (``make bench-long-gap``) hold a Doppler rotation of 4 degrees a sequence spacing over three groups whose last bracket has a ratio of 34.22, with gain 1/8. At commit 76e723f the run at FILTER's reset value (alpha 64) failed its convergence check, and every output word matched the model:

.. code-block:: text

   long_gap: ratio 34.22, alpha 64, step error after each group 0.45 1.91 7.04 degrees
   ERROR: the step error of the main path does not shrink from group to group across a gap of ratio 34.22

Cause
-----

The tracker's arithmetic let the error grow. Over the gap the prediction misses by 34 times the error of phi. The residual is scaled by the reciprocal ratio, and the filter moves phi by one eighth of it, so the rotation by the new prediction left about seven eighths of the miss in the phase of the rotated tap. The blend at alpha 64 kept three quarters of that in the smoothed tap, and the first measurement of the next group, one spacing later, read it as step. At alpha 224 the blend keeps only an eighth, and the run passed.

Fix
---

A measured estimate at the end of a bracket of ratio 2.0 or more rotates the smoothed tap by its measured angle, and phi is updated as before (commits eecaf54 for the plan, 7b77bf8 for the model and doppler). The cordic still holds the measured angle from the vectoring when the rotation starts, so doppler gains a 16-bit select and a compare of the ratio.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - step error after groups 1, 2, 3, before (76e723f)
     - after (7b77bf8)
   * - long_gap, alpha 64
     - 0.45, 1.91, 7.04 degrees, fails
     - 0.45, 0.08, 0.05 degrees, passes
   * - long_gap, alpha 224
     - 1.95, 0.37, 0.06 degrees, passes
     - 1.95, 0.86, 0.40 degrees, passes

At alpha 224 the error now shrinks more slowly. The old rotation left an eighth of the gap's miss in the tap, which the next bracket took as an extra correction of phi. After the fix only the filter's own gain acts on it.

The sign-off bench (``make bench``, 11 runs) passes at 7b77bf8, and its runs take 44 s against the bench's budget of 40 s, so the long-gap runs (28.5 s each) stay outside it. Synthesis (``make synth``, 4 threads) at 7b77bf8 gives 37,990 cells and a worst slack of -1.833 ns by ideal clocks before repair, against 39,003 cells and -1.743 ns for the same script at 76e723f. Both worst paths lie in doppler's cordic and scale multipliers and do not pass the new select. The cell list moved by 1,939 inverters and 1,105 a22oi cells fewer, far more than a 16-bit select accounts for, so most of the difference is a different mapping. No repeat synthesis was run to separate the two. The brackets run of the sign-off bench now writes ratios of 2047 and 2048 into two brackets within the first group. Two altered copies of doppler, one that rotates by the measured angle only above 2048 and one from 2047 on, each fail that run (54 and 71 of 512 words differ in the first output segment that fails). With that change the sign-off bench passes again, its runs taking 40.3 s. The layout flow was not run, and the mutant draw of the sign-off command was not repeated.
