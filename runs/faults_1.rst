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

Correction: the cause was the mode name
=======================================

The diagnosis above was wrong, and so was the ``tool:`` row that followed it.
Sign-off reads the locked limits first, and of the entries whose port name
and mode match, the first binds; an entry that only some revisions use is
marked ``optional``. The locked slice and lane entries named the mode
``func``, and both revisions named their functional mode ``func``, so the late
revision's own entries on the same ports could never bind. The command did
what its description says.

Change
------

The locked limits now give the clock, configuration and SYSREF entries to the
modes ``func*`` and the base slice and lane budgets to the mode ``func``
alone, marked optional. The late revision's functional mode is named
``func_eco`` in ``signoff/eco.toml``, and its slice (50%) and lane (48%)
entries name that mode. The scan budgets of the project's configuration name
``func*``, so that they hold in both revisions. The ``tool:`` row is gone
from ``signoff/pending``, and ``make port-budgets``, which stood in for the
late budgets, was removed with its case: it would now repeat the ``sdc``
check.

Run F3
------

F3 ran ``signoff run -D revision=eco --only sdc,faults`` on eight threads on
the late layout of release 1.0 with the changed configuration. On the
committed SDC, ``sdc`` passed all 21 items, among them
``input_delay/func_eco`` and ``output_delay/func_eco``, and ``unmatched``
found no tighter entry that binds nothing. In the fault's copy the same two
items went from pass to fail, and ``faults`` passed::

    fail input_delay/func_eco: slice_data[0], slice_data[100], slice_data[101] and 669 more:
         [0, 0.3953] ns against the mean clock arrival at SS (min at most 0, max at least 0.470585)
    fail output_delay/func_eco: lane_data[0], lane_data[100], lane_data[101] and 594 more:
         [0, 0.3765] ns against the mean clock arrival at SS (min at most 0, max at least 0.451762)
    pass eco_base_budgets: caught by sdc:input_delay/func_eco

``sdc`` took 23 minutes and ``faults`` 42, since the fault's copy extracts
and times the layout again.
