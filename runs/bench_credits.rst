Sustained workload and the L2's credits
=======================================

The workload run (``+test=workload``) offers 0.5 elements a cycle on each of eight
unit-stride ports, with the L2 model returning a line every two cycles when it can, at a
latency drawn from 16 to 40 cycles. The window is 16,384 cycles long. With a 4,096-cycle
window, half of the seeds reached 4.0 and hid the problem.

With 32 credits the figure was 3.9399, and the L2 model's fill output found no request to
serve in 333 of the window's 8,192 line slots. The L2's output runs at exactly the rate of
the requests, so ready requests queue there and hold their credits while the latency
pipe runs dry. The bandwidth-delay product alone, about 24 credits, is not enough.

============ ==========================
credits      stream_elements_per_cycle
============ ==========================
32           3.9399
40           4.0 on some seeds
48           4.0000 (worst latency 20)
63           4.0 on seeds 1 to 6
============ ==========================

We did not change the RTL. The interface note now asks the L2 for at least 48 credits at
latencies up to 40 cycles, the testbench's L2 grants 48, and the workload run fails below
4.0. A shorter turnaround from a credit pulse to the next request (about 6 cycles now)
would lower the count; that is open.
