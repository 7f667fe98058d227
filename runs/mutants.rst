Mutant survivors
================

Both testbenches meet the mutation bars in CI (commit cd8d2ac): the
partition catches 29 of 30 drawn over all modules and 18 of 20 in control
logic, the top 30 of 30 and 17 of 20. The survivors below were each worked
through against the RTL.

======================================================  ==========================================================
Survivor                                                Why no run fails on it
======================================================  ==========================================================
``ram_2p_64x64``: ``rd_pending`` reset stuck at 1       Only decides when the wrapper reloads its held read
                                                        data. Every use of that data follows a fresh read two
                                                        cycles earlier, which reloads it first.
``dec_chien_forney``: ``overflow`` inverted             In the mutated netlist the inverted register also feeds
                                                        its own hold path, so it toggles every cycle after a
                                                        load, and the verdict reads it 25 cycles later, an odd
                                                        number of toggles that cancel. Codewords with a locator
                                                        degree above 7 pass under it.
``dec_buffer``: ``desc_marker[0]`` stuck at 1           Only word 0 of a codeword takes the flag, and the unpack
                                                        stage reads the marker flag only on a word that
                                                        completes a 257-bit block, which word 0 never does.
``top_ahb``: ``transfer`` stuck at 1 for the data       Changes ``hrdata`` outside read data phases only, where
address                                                 the specification defines no value.
``top_status_cdc``: ``event_pending`` reset value       Needs a second frame drop inside the first one's 15-cycle
                                                        hold-off, a clear of the flag in the few fabric cycles
                                                        between the toggles and no later drop. No run times this;
                                                        it stays open.
``rx_lane_align``: reset value of ``misses``            ``misses`` counts only while locked and is cleared on
                                                        every entry into lock.
======================================================  ==========================================================
