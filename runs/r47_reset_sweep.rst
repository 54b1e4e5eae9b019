Register reset sweep and proof on release 1.4's function
========================================================

Run r47 runs release 1.5's register reset tests on release 1.4's function, before any change to the RTL.
The sweep is ``make test-bench-cfg-reset-sweep``: release 1.5's bench (``eco/cfg_reset_bench.patch``) on the grade's RTL in the four-state simulator, with the probe that watches ``cfg_reset``.
It pulls ``rst_cfg_n`` low for exactly 1, 2, 3 and 4 ring_clk cycles from a cycle of each divider phase, each after a write of ``CTRL`` to a value other than its reset value, with the block idle, in mid-traffic, and with a register request held across the reset.
The proof is ``make test-prove-cfg-reset``, the proof of the reset logic on the same RTL.

Sweep
-----

The sweep missed 18 of its 48 cases, exactly the cases whose synchronizer-low run holds no phase 3 cycle, in each of the three variants:

::

    SWEEP pulse 1 phase 0 idle: MISSED (CTRL 00081000), synchronizer low in phases 2
    SWEEP pulse 1 phase 2 idle: MISSED (CTRL 00030100), synchronizer low in phases 0
    SWEEP pulse 1 phase 3 idle: MISSED (CTRL 00104000), synchronizer low in phases 1
    SWEEP pulse 2 phase 2 idle: MISSED (CTRL 00104000), synchronizer low in phases 0 1
    SWEEP pulse 2 phase 3 idle: MISSED (CTRL 00081000), synchronizer low in phases 1 2
    SWEEP pulse 3 phase 2 idle: MISSED (CTRL 00081000), synchronizer low in phases 0 1 2
    SWEEP pulse 4 phase 2 idle: caught, synchronizer low in phases 0 1 2 3, sampled by a cfg_clk edge
    SWEEP 48 cases, 18 missed
    PASS: the sweep missed exactly the 18 listed cases on release 1.4's RTL, as it must

The phase of a case is that of the cycle in which the pin falls, and the synchronizer output is low two cycles later.
Pulses of 1, 2 and 3 cycles are missed at 3, 2 and 1 of the four phases, and pulses of 4 at none.
``pulse 2 phase 2`` is the failing case of the review: ``CTRL`` keeps ``INJECT_EN`` 0 and the value written before the reset.

Proof
-----

::

    prove: Assert failed in cfg_reset_check: ack at step 3, trace build/formal_cfg_reset/fast/cfg_reset/engine_0/trace0.vcd
    prove: Assert failed in cfg_reset_check: reset at step 13, trace build/formal_cfg_reset/fast/cfg_reset/engine_0/trace1.vcd
    PASS: the proof failed on release 1.4 with a counterexample to each of reset ack

The counterexample to ``reset`` is the review's case: the block just out of its quiet period, the synchronizer low in a phase 0 and a phase 1 cycle, and no cfg_clk edge that sees it.
The counterexample to ``ack`` is a one-cycle synchronizer-low run in a phase 2 cycle, after which the next request is acknowledged although the register domain was never reset.

These two runs are the reason for the RTL change of release 1.5 (``eco/cfg_reset.patch``), which holds the request until a cfg_clk edge takes it.
On the patched RTL the sweep catches all 48 cases (``make bench-cfg-reset-sweep``) and the proof passes (``make prove-cfg-reset``).
Both bad-input runs stay in CI.
