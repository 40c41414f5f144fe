..
   ==========================================================================
   flow_faults.rst  planted faults of the flow checks in CI
   ==========================================================================

=========================
Planted flow faults
=========================

Each check that ``make flow-ci`` makes on ste_tile was run once on a copy
of the project with one patch from tests/faults applied, and failed with
the message below. The clean copy passes. The same five patches are listed
as ``[[fault]]`` entries of the tile's sign-off configuration, so that a
whole sign-off run plants them again.

.. table:: Planted faults and the failure each gave

   ========================  ================================  =====================================================
   Patch                     Check                             Failure
   ========================  ================================  =====================================================
   unmatched_constraint      strict SDC read                   ``[ERROR FLW-0001] ... port 'resp_o*' not found``
   unconstrained_endpoint    check_setup in global placement   ``[ERROR FLW-0030] Unconstrained endpoints or ports``
   illegal_macro             macro check in global placement   ``[ERROR FLW-0031] Illegal macros: ... overlaps``
   unconnected_supply        check_power_grid                  ``[ERROR PSM-0069] Check connectivity failed on VDD``
   floorplan_orientation     scripts/check_floorplan.tcl       ``FAIL macro_orientation misplaced``, ``FLW-0090``
   ========================  ================================  =====================================================

A copy of the placed top with the crossbar moved by 24 nm also made the
floorplan check fail, with 1,016 partition pins off the top's tracks and
1,008 crossbar pins out of line with their tile pins. The faults were not
yet planted through ``signoff run``, whose faults check runs only in a whole
sign-off run.
