Context port against a one-burst-at-a-time memory
=================================================

Bench run ``+test=switching +memory=one_port`` at commit e12bcaa. The bench
memory served one burst at a time, reads and writes in the order their
addresses were accepted, which AXI4 allows.

Failing run
-----------

.. code-block:: text

   cycle 24444: in_ready low for 6001 cycles with a beat of channel 218 waiting
   BENCH FAIL (100 scoreboard errors)

At cycle 23443 the memory waited for the 16 W beats of channel 212's first
write burst, with ``m_axi_wvalid`` low and ``m_axi_rready`` high. The
context mover held two read and two write addresses and no data; partition
0's shadow stood at row 0, waiting for load word 0 before it read row 1.
The shadow swapped in place in lockstep, so no unload word, and so no W
beat, was formed without R data, which the memory held back until the
write burst ended. ``+test=workload +memory=one_port`` deadlocked the same
way in partition 3.

Fix
---

The shadow reads each row before it writes it and gives reads priority, so
its reads never wait for load data. The mover sends the read burst of words
16k to 16k+15 only after the last W beat of the write burst of the same
words. W data then depend only on the shadow's reads, and R data only on rows
already read, with either memory. A first version also buffered each whole
write burst before its address and kept room for 16 read beats, which
tripled the mover (16,029 cells); those rules are not needed and were taken
out.

=====================================  ===========  ===========
figure                                 before       after
=====================================  ===========  ===========
one-port switching run                 deadlock     passes
turnaround, two-port memory            1047         1031
turnaround, one-port memory (mean)     deadlock     1040
mover cells (synthesis of the mover)   5,030        5,205
=====================================  ===========  ===========

All twelve bench runs pass with either memory. Not shown by any run: with
the read-after-write rule removed, the one-port switching run still passed
(1053 cycles), so the bench does not reach the deadlock that the rule
prevents; the assertion ``mover_write_order`` catches its removal.
