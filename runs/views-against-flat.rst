Partition timing models against flat timing
===========================================

The flat-timing item of the clean ``make signoff`` run of commit 16e2979
(runs/make-signoff.rst) found the partition's timing models optimistic at
some partition pins: at ``u_subcarrier_3/ctrl_pilot_x[62]`` flat timing read
setup 98.9 ps lower and hold 41.7 ps higher than the top timed on the
models, at SS. The cause was traced on that run's databases in OpenSTA
sessions of four threads, one process at a time, with trial scripts kept
outside the repository: the partition alone (``final.odb``, its SPEF and
the models' constraints, clocks propagated), the top on the models, and
the top flat, each at SS and FF in functional mode. TT, shift mode and
``signoff`` were not run for this. The partition of the clean run of
commit ef7252a is the same layout, so its models are the same.

Cause
-----

Two terms that ``write_timing_model`` leaves out of the models' setup and
hold values make the gap. The clock tree, the clock tree path that
``flow/views.tcl`` sets to zero, CRPR and uncertainty read the same on both
sides.

- Input edge. Each setup and hold value of the model is one number, timed
  with an ideal input edge, since the models' constraints carry no driving
  cell and no input transition. The top drives ``ctrl_pilot_x[62]`` from a
  BUFx2 (``place4814``) into 32 fF, with a 248 ps rising edge. The first
  cell inside the pin is a hold buffer (``hold6621``, HB4xp67), whose delay
  follows that edge: 75.3 ps with an ideal edge, 160.4 ps at 248 ps. Flat
  timing sees it, the model does not, so the model is optimistic in setup
  and pessimistic in hold there.
- Derates. The models' values carry no 5% derate on the partition's data
  path or clock tree. With the derates unset and an ideal edge, the
  partition alone gives the model's four values of the pin to 0.01 ps
  (-56.84, -41.55, 92.86 and 83.36 ps). This costs 17 to 24 ps of setup
  and 15 to 20 ps of hold at every ``in_`` pin at SS (10 to 13 ps at FF).

Terms at ``ctrl_pilot_x[62]``, SS, rising edge for setup
(``core_pilot_x[254]`` at the top to ``pilot_x[62]`` in the partition):

=======================================  ==========================  ===========================
Term (ps)                                models                      flat
=======================================  ==========================  ===========================
launch clock at the top's register       327.14                      327.14
arrival at the partition pin             593.14                      593.25
pin to D                                 106.68 (in the value)       198.38 (hold buffer 160.30)
capture clock at the partition's pin     1082.50                     1082.44
partition pin to the register's clock    202.16 (in the value)       195.16 (derated 0.95)
library setup                            38.65                       38.68
setup value                              -56.84                      +41.90
slack                                    520.91                      422.01
=======================================  ==========================  ===========================

Of the 98.7 ps in the setup value, 78.9 ps come from the edge and 19.7 ps
from the derates. In hold (falling edge at the pin) the edge gives the
flat side 63.6 ps more and the derates 20.7 ps less: +41.7 ps in all.

The other worst gaps of that run:

- FF setup, 57.6 ps at ``u_subcarrier_1/ctrl_pilot_y[55]``: the same
  cause. The pin sees a 161.8 ps edge and its hold buffer goes from 45.8 to
  94.2 ps; the edge gives 45.1 ps and the derates 12.4 ps.
- SS hold, 44.9 ps at the output ``u_subcarrier_2/peak_valid``: 20.8 ps is
  the comparison, not timing. The pin's ``slack_min`` property on the
  models read 195.12 ps while the worst hold path through the pin has
  174.31 ps; with CRPR off both read 169.59 ps. ``scripts/flat_timing.tcl``
  compares the pins' slack properties, so its table can show a gap where
  paths of different CRPR meet at an output pin (2 of 400 slacks in a
  sample of 200 output pins). The other 24.1 ps are real: the model's
  clock-to-output arc holds only the late delay, to which the top applies
  the early derate of 0.95 for hold (412.11 = 0.95 x 433.8 ps, against
  387.28 ps flat). About 10 ps of the 433.8 come from the models'
  ``set_load 4`` at the outputs, counted again by the top's own load.
- FF hold, 24.8 ps at ``u_subcarrier_1/peak_position[3]``: as at
  ``peak_valid``, 8.7 ps from the comparison and 16.1 ps real.

At SS the median edge at the ``ctrl_`` pins is 42 ps, 23 of them see more
than 150 ps and 3 more than 200 ps; the ``in_`` pins see at most 15 ps.

A remedy, tried and not taken
-----------------------------

A trial model writer (outside the repository) removed ``set_load`` as
well as ``set_driving_cell``, timed setup from a budgeted edge of 250 ps
at SS (170 ps at FF) and hold from an ideal one, wrote each input's setup
and hold value again from the derated paths of the partition alone, and
gave each input pin that edge as its ``max_transition``. The top timed on
those models against the same flat results, flat less models at every
partition pin (negative: models optimistic):

=====================  ===================  ==================  ===================  ==================
gap (ps)               SS, current models   SS, trial models    FF, current models   FF, trial models
=====================  ===================  ==================  ===================  ==================
setup, ``ctrl_``       -98.9 to -15.7       +3.5 to +85.9       -57.6 to -9.5        +3.3 to +51.3
setup, ``in_``         -23.5 to -16.9       +4.2 to +4.9        -13.0 to -9.8        +5.3 to +5.8
hold, ``ctrl_``        -18.4 to +41.7       -1.7 to +58.9       -11.4 to +27.7       -1.2 to +38.2
hold, ``in_``          -20.3 to -15.0       -0.5 to +0.5        -13.2 to -10.4       -1.2 to -0.4
setup, outputs         +5.3 to +21.0        -7.1 to -3.5        -1.2 to +3.9         -6.9 to -2.1
hold, outputs          -44.9 to -19.2       -35.4 to -9.4       -24.8 to -8.4        -17.7 to -3.2
=====================  ===================  ==================  ===================  ==================

The top's worst slack on the models did not move (setup +20.4 ps at SS,
hold +11.5 ps at FF). Output hold stays optimistic by 3 to 18 ps, since
the writer keeps only the late clock-to-output delay, and output setup by
2 to 7 ps, since the model's clock pin has an ideal edge. Each model took
about 80 s longer to write.

The trial changes the models that the top's flow reads, so taking it
means building the top again and a new sign-off run. It was found while
the release run of commit ef7252a was under way and is not in that run;
the flow keeps the models as they are, flat timing stays the judge at the
partition pins (it passes), and the gap stays listed as open in the README
and the integration notes.
