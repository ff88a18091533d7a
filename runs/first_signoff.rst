First whole sign-off
====================

Run L6 was the first whole sign-off: SIGNOFF FAIL, 23 checks passed, in 23
minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - hold, shift, FF: -2.8 ps, ``req_key[22]`` to ``u_intake.key[22]/D``,
       15 endpoints
     - in shift mode the north inputs launch 55 ps earlier against the mean
       clock arrival than in the functional mode, and the flow padded only
       25 ps
   * - constrained
     - six reset pins timed for setup with hold cut in shift mode
     - the shift constraints cut hold on the reset pins
   * - ir
     - VDD 4.5%, VSS 3.2%, at the east table macros (182.8, 88.2 um)
     - no supply bump east of x = 153 um
   * - coverage, mutants
     - 84.7% of branches, 63% of mutants
     - the testbench was still being written
   * - record
     - no row in ``runs/signoff.csv``
     - not recorded yet

The fixes that followed:

* The flow's own constraints pad the hold of the north inputs. Run L7 used
  55 ps, which cost setup on the 300 ps north paths (+51 ps, then +28 ps in
  L9, worst on ``req_mask`` to ``u_intake.mask``). Run L10 set it to 35 ps,
  8 ps over the shift-mode miss, and setup came back to +72 ps.
* The shift constraints hold every reset pin inactive by case analysis, as
  the tester does during the shift.
* The supply bumps became an array of five columns and four rows of 16 um
  pads on the M9 straps, VDD and VSS in a checkerboard.

.. list-table::
   :header-rows: 1

   * - Figure
     - L6
     - L11
   * - setup, func, SS
     - +108 ps
     - +71.5 ps
   * - hold, shift, FF
     - -2.8 ps
     - +9.6 ps
   * - IR drop
     - 4.5%
     - 2.3%
   * - reset pins without hold (constrained)
     - 6
     - 0
