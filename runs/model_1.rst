model_1: the protocol models for release 1.1
============================================

``make model`` was run on commit fc3d727 (the release 1.0 sources, whose slot protocol release 1.1
does not change) with Rumur v2025.02.02 from the Debian package, two verifier threads and the
five-minute limit of ``model/model.mk``. It took 3 min 11 s in all and exited with status 0::

    slot_messages:  4728297 states, 22275316 rules fired in 131s.  No error found.
    drain_pipeline:  822444 states,  4640076 rules fired in 44s.   No error found.

Every cover of both models was reached (``skip on a late answer``, ``skip while a dropped answer is
due``, ``skip on an incomplete read-ahead``, ``skip before the prefetch has started``). The state
counts equal those of the earlier runs in ``model/README.rst``. The fault switches were not run
again here.

SEQ_STATE reads the ``busy`` counts and the sequencer's run register and changes neither, so the
models were not extended for it. The counts per port are outside the models (specification, section
Protocol models), and the register's outcomes rest on the testbench.
