==============================================================================
Port budgets of the late revision in sign-off
==============================================================================

The late revision's sign-off part sets 50% on the slice inputs and 48% on the
lane outputs, beside the locked limits' 42% and 40% on the same ports. A fault
was planted to see which entry binds. It puts the base figures back into
``constraints/eco/func.sdc`` (``tests/cases/faults/eco_base_budgets.patch``)
and must fail the ``sdc`` check.

Runs
====

Every run below took the late layout and the patched SDC, which sign-off read
back at SS as 0.3953 ns on every slice input and 0.3765 ns on every lane
output, against 0.4706 and 0.4518 ns at the late budgets. The table gives the
configuration of each run and the verdict of ``sdc``.

===== ============================================== ================ ===========
Run   Configuration                                  Command          ``sdc``
===== ============================================== ================ ===========
F1    limits included first, two faults (slices and  ``--only         pass; both
      lanes apart)                                   sdc,faults``     faults missed
F2    revision part included first                   ``--only sdc``   pass
E2    the late entries in the top configuration      ``--early``      pass
      file
E5    the slice entry narrowed to ``slice_data*``    ``--early``      pass
E4    the locked slice and lane entries taken out    ``--early``      fail
      of a scratch copy of the limits
===== ============================================== ================ ===========

F1 reported, for each fault, that no item of ``sdc`` went from pass to fail.
E4, which no committed configuration can have because the limits are locked,
failed at once.

::

    fail input_delay/func: slice_data[0], slice_data[100], slice_data[101] and 669 more:
         [0, 0.3953] ns as written at SS (min at most 0, max at least 0.470585)
    fail output_delay/func: lane_data[0], lane_data[100], lane_data[101] and 594 more:
         [0, 0.3765] ns as written at SS (min at most 0, max at least 0.451762)

Diagnosis and action
====================

Sign-off binds the locked entry on these ports whatever the revision's part
says, and wherever the part stands. Its own description says that a named
entry after ``*`` can tighten a bar, so this is taken as a fault of the
command. The other entries of the revision parts are the late revision's
``[frozen]`` table and its goal on changed cells, which no locked entry names.

The include order was left as it was, because no order made the late entries
bind. The fault stays in ``signoff/eco.toml`` as one fault on both budgets,
and its miss stands in ``signoff/pending`` with a reason that starts with
``tool:``. The late budgets are held by the project's own check instead.
``make port-budgets`` reads the constraints that the late revision's sign-off
run wrote back at SS, TT and FF, and needs every ``slice_data`` input at 50% or
more and every lane output at 48% or more. It passed on the late revision's
earlier run (lowest 0.4706 and 0.4518 ns at every corner), failed on F2's
patched constraints, and fails the committed case
``tests/cases/port-budgets/base_budgets.sdc``.

F1 took 86 minutes on four threads, because each fault extracts the layout
again and times it in a copy of the project.
