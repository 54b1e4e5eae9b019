Protocol models rerun
=====================

The protocol models had not been run again for release 1.0.
``make model`` ran all fifteen checks of the two models on commit 880d370, whose model files are those of the release, with rumur 2025.02.02 (Debian package) on four threads, in 12 minutes.

::

    check            model                    states      s  result
    collide          ring_protocol           4237828     93  pass
    lines            ring_protocol           6026796    135  pass
    resets_loaded    ring_protocol          11954083    143  pass
    rfo_ownership    ring_protocol              1514      0  counterexample found
    no_reservation   ring_protocol            304296      4  counterexample found
    snoops           tracker_pipeline        1239304    102  pass
    unmasked_free    tracker_pipeline          31638      1  counterexample found

    15 passed, 0 failed

The ten checks that must pass passed with the same state counts as before, and the five that must find their counterexample found it, with state counts that vary with the threads' timing as the models' README says.
The longest check, resets_loaded, took 143 s against the five-minute cut.
The models' README now gives this run's times and counts.
Nothing was changed in the models.
