Static IR drop at the top: stand-in with the slices' own loads
===============================================================

``make -f tools/checks.mk check-ir IR_SLICE_POWER=build/so-slice/power/instances.tsv IR_TOP_POWER=build/so-ir/power/instances.tsv`` on the new outline passes.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
   * - Stand-in, slice (workload power)
     - 1.730 mV (0.247%)
     - 1.803 mV (0.258%)
   * - Sign-off, slice (``build/so-slice``)
     - 1.846 mV (0.264%)
     - not split in the report
   * - Stand-in, top, loads where the slice's cells draw
     - 3.611 mV (0.516%)
     - 3.910 mV (0.559%)
   * - Stand-in, sum of both levels
     - 5.341 mV (0.763%)
     - 5.713 mV (0.816%)
   * - Stand-in, top, ``IR_SLICE_MODEL=centre``
     - 3.755 mV
     - 4.136 mV
   * - Stand-in, top, each strap's power at its middle (``ir_centre_loads.py``)
     - 28.794 mV
     - 25.449 mV

The old stand-in took the default activity (0.1) and loaded each slice instance whole.
The new one takes sign-off's ``power/instances.tsv`` of each level, adds 3 mW to each SRAM as sign-off does, and places each slice's power on its M5 straps.

Not done
--------

The top's own sign-off ir (``build/so-ir``, 0.499%, 3.494 mV) ran with the slice copies at no power (``macro_power_mw`` 0): the run did not find the slice's sign-off result, which a whole sign-off of the slice provides. It does not measure the centre load.
The drop was not traced through sign-off's current files, and the grid was not changed: M8, M9, the via stacks and the slice's M5 are as before.
The stand-in's solver, with the centre model, reads 3.8 mV where sign-off read 16.6 mV on the old outline, so the stand-in's centre model does not reproduce sign-off's figure.
The ``tool:`` row in ``signoff/pending`` keeps its old figures.
