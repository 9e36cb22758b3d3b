First whole bench
=================

The top-level bench first ran against the assembled RTL with every run
failing. Three faults were found and fixed in the RTL:

* Packets longer than about 60 bytes never completed. The egress needs a
  packet's channel before it sends the packet's first beat, but the ingress
  gave it at the packet's last beat, so the lane's words waited, its
  credits ran out and the last beat could not be delivered. The ingress now
  gives the channel at the first data beat.
* ``m_axi_bready`` was 1 in reset; it is now a register, 0 in reset.
* The register port's valid could hold a random start value through the
  power-up reset, because its registers run on the divided clock, which
  stops in reset. The handshakes are masked with the reset.

The workload then deadlocked twice when a partition's shadow held one
lane's successor while the other lane's run waited with its first beat
ahead of the successor's. A loaded successor whose run has not started now
gives the shadow up and is loaded again later.

=================  =========================================  ==========
run                figures                                    result
=================  =========================================  ==========
workload           3882 bytes/kcycle, flush latency 29        pass
incompressible     2651 bytes/kcycle, aligned ends 2605       pass
directed                                                      pass
tagwrap                                                       pass
flow                                                          pass
errors                                                        pass
registers                                                     pass
resets                                                        pass
reset_bursts                                                  pass
=================  =========================================  ==========

The throughput goal of 4000 is missed. The lanes run at two cycles a byte
on literals, and the bench feeds the streams in strict round robin, so one
slow lane holds the port (lane 7 was full 55% of the window). Contexts
loaded on demand, when a successor has given up the shadow, cost about 8%.
An eight-beat ingress buffer per lane gave only 3821 for about 4,500 flops
and was not kept.

The sign-off mutant check then failed before drawing a mutant: the
workload run failed on the RTL as the mutant tool reads and writes it. A
variable-offset write into the egress beat register is written back as a
part-select with a negative base, which Verilator reads as offset zero. The
write now uses a constant select per word. The check then caught 24 of 30
mutants (85% needed) and 18 of 20 in control logic.

Three survivors were then answered with bench tests: eight unannounced
runs open at once (the scheduler's request position), and a
reinitialization over a stale row planted in a saved context on lanes 2
and 5 (the clear address and generation bit 4). The check then caught 26 of
30 mutants and 19 of 20 in control logic, and passed.

=========================================  =============================================
survivor                                   reason it stands
=========================================  =============================================
``cmp_counter_bank.sv:84`` never reset     the clear sweep loads it at the first core
                                           edge in reset, so it looks equivalent
``cmp_byte_counters.sv:65`` ready at 1     requests are already held off while one
                                           waits, so it looks equivalent
``cmp_context_mover.sv:130`` ready at 1    the scheduler commands only an idle mover,
                                           so it looks equivalent
``sram_256x32.sv:11`` mask bit 26 at 1     needs an extension 1022 bytes back into a
                                           partly written row of partition 3, slot 2;
                                           no test yet (a listed miss)
``lzjh_match_extend.sv:143`` write urgent  changes only speed (about 90 cycles); no
                                           test yet (a listed miss)
=========================================  =============================================

None of the three "looks equivalent" cases was proved; the tool's own
proof did not decide them.
