Port latency
============

The limit is 160 cycles from symbol 0 of a codeword on ``rx_data`` to bit 0
of the 257-bit block carrying its first 66-bit block on ``tx_data``. The
figure is the maximum over 56 line-rate codewords of the workload run of
``pcs_port_tb``, in Verilator.

==================================================  ========  ==========
Change                                              Latency   Other runs
==================================================  ========  ==========
First integration, ``KES_PE`` = 11                  175       pass
``KES_PE`` = 22                                     161       pass
Codeword buffer read two cycles before the verdict  161       pass
Start level counts the head queue too (15 in all)   157       long_frames fails
Start level of 14 SRAM entries (18.5 in all)        157       pass
==================================================  ========  ==========

Most codewords took 147 cycles after the change to ``KES_PE`` = 22. The
maximum came from the codewords in transit while the transmit side sent its
marker group, 1,285 bits or about 13 cycles of line time, which every later
block waits for:

::

  [2547] latency codeword 45: 147
  [2652] latency codeword 46: 160
  [2705] latency codeword 47: 161
  [2758] latency codeword 48: 160
  [2758] latency codeword 49: 147

Because the rate matcher regulates its level by idle insertion, a saving
ahead of the FIFO does not reach the output, which the early buffer read
showed. Only the FIFO's own level moves the figure. Its level counts the
SRAM entries alone, while the head queue, two reads in flight and the
output pair hold about 4.5 entries more. Counting those too (15 entries in
all, as the plan sized it) gave 157 cycles but let a long frame run dry in
the partner-fast segment of the long-frame run, at a 1% rate offset. A start
level of 14 SRAM entries keeps about 18.5 entries, four more than the
received marker gap needs, and gave 157 cycles with every run passing.
Seeds 1 to 9 give 156 to 159 cycles, one to four cycles inside the limit.
