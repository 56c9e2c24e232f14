No-fill throughput and the bank arbiter
=======================================

The resident-line runs of the testbench (``+test=nofill_unit`` and
``+test=nofill_stride64``) measure the slowest port with every core asking in every
cycle and no fills. The first RTL failed both::

    fail run/test=nofill_unit: BENCH FAIL cycle 14421 resident lines: expected at least
      1.0 element per cycle on every port, slowest 0.9964
    fail run/test=nofill_stride64: ... slowest 0.9721

Each bank granted its readers round robin. A port that was about to deliver its first
element could take a bank from a port in mid-stream. That port slipped a cycle, now
met the port behind it on the next bank, and the delay rippled through the ports. The
passes at 64-byte stride are 24 elements long, so the start of each pass cost more.

Fix (commit 5a913d7): a port that was granted in the previous cycle goes first at every
bank, and a port that starts waits for a free bank. Ports that move one bank per element
then keep their places.

========================= ======== =======
run                       before   after
========================= ======== =======
nofill_unit, slowest      0.9964   1.0000
nofill_stride64, slowest  0.9721   1.0000
========================= ======== =======

The reference model's bank schedule (``python3 model/sb_model.py --schedule``) agrees:
1.0000 at both strides with misaligned starts.
