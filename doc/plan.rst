Meionite-PCS design plan
========================

.. This file is extended unit by unit. The Units section is the contract
   between the RTL units and is kept in step with rtl/pcs_port.sv.

Units
-----

Every unit runs on ``clk_core`` and resets synchronously on ``rst_n`` (active
low) at a clock edge. Every register has a reset, except SRAM read data and
data registers whose contents are qualified by a valid bit that has one.
Cycle counts are ``clk_core`` cycles. A unit with wide registers loaded under
an enable may gate their clock with ``clk_gate``, whose test enable is
``scan_en``. SRAMs are used only through ``ram_2p_64x64``,
``ram_2p_128x64`` and ``ram_2p_32x46``: write in the cycle ``wr_en`` is
high, read data on ``rd_data`` two cycles after ``rd_en`` (the wrapper
registers the macro output), held until the next read. A read of the
address written in the same cycle returns the old word. Synchronizers are
``sync_2ff`` and the core reset synchronizer is ``rst_sync``.

Symbol, block and marker formats are those of the interface specification
(section Conventions). Constants are in ``pcs_pkg``.

rx_lane_align (one a lane, parameter ``LANE``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============== === === ======================================================
Port           Dir W   Meaning
============== === === ======================================================
cfg_am_spacing in  14  marker spacing in codewords (below 4 acts as 4)
rx_word        in  40  raw lane word, bit 0 first
rx_valid       in  1   raw word valid
al_word        out 40  aligned word, symbol j in [10j+9:10j]
al_valid       out 1   aligned word valid; only while al_locked
al_marker      out 1   with al_valid: first word of a marker codeword on this lane
al_locked      out 1   lane has marker lock
============== === === ======================================================

Search, lock and loss of lock follow the interface specification (section
Receive). Once locked, the lane emits one aligned word for every raw word.
Latency at most 3 cycles from the raw word that completes an aligned word to
its ``al_valid``.

rx_deskew
~~~~~~~~~

============== === === ======================================================
Port           Dir W   Meaning
============== === === ======================================================
scan_en        in  1   clock gate test enable
cfg_am_spacing in  14  marker spacing
al_*           in      the four lanes, lane n in bits [40n+39:40n] and bit n
dw_data        out 110 symbol k = 11w + i of the codeword in [10i+9:10i]
dw_valid       out 1   word valid; words w = 0 to 47 in order, gaps allowed
dw_first       out 1   with dw_valid: word 0
dw_marker      out 1   with dw_valid: the codeword is a marker codeword (every word)
sts_aligned    out 1   decoding runs
skew_error     out 1   one-cycle pulse on a buffer overflow
============== === === ======================================================

Holds the four ``ram_2p_64x64`` deskew buffers (64-bit entries, fully
packed) and the de-interleaver. The first codeword after alignment is a
marker codeword, then every ``cfg_am_spacing``-th. At zero skew, a symbol
leaves on ``dw_data`` at most 6 cycles after the ``al_valid`` of its word (4
for the buffer, 2 for the de-interleaver). ``dw_valid`` may be 1 in every
cycle, so a codeword can pass in 48 cycles.

dec_fec (parameter ``KES_PE``, 8 to 22)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== === === ==================================================
Port               Dir W   Meaning
================== === === ==================================================
scan_en            in  1   clock gate test enable
dw_*               in      as rx_deskew drives them
cw_data            out 110 corrected word, same symbol layout
cw_valid           out 1   words 0 to 46 only, in 47 consecutive cycles
cw_first           out 1   word 0
cw_last            out 1   word 46, the last with message symbols
cw_marker          out 1   marker codeword (every word)
cw_bad             out 1   uncorrectable codeword (every word)
stat_valid         out 1   one-cycle pulse, before the codeword's word 0 leaves
stat_uncorrectable out 1   with stat_valid
stat_error_count   out 3   with stat_valid; 0 when uncorrectable
stat_lane_errors   out 12  with stat_valid; lane n in [3n+2:3n]; 0 when uncorrectable
================== === === ==================================================

Units ``dec_syndrome``, ``dec_kes``, ``dec_chien_forney`` and
``dec_buffer`` (four ``ram_2p_128x64``: two wide, two deep, 256 words).
Latency from the ``dw_valid`` of word 47 to the ``cw_valid`` of word 0 at
most 62 cycles: syndromes 2, key equation 30 (``KES_PE`` = 11), Chien and
Forney 27, buffer read and correction 3. Codewords leave in order and their
bursts never overlap. Word 47 (parity only) is not sent.

rx_unpack
~~~~~~~~~

======== === === ==============================================================
Port     Dir W   Meaning
======== === === ==============================================================
cw_*     in      as dec_fec drives them
db_data  out 132 two 66-bit blocks, block 0 in [65:0] and earlier
db_valid out 2   2'b00, 2'b01 (block 0 only) or 2'b11
======== === === ==============================================================

Decodes each 257-bit block into four 66-bit blocks, drops the marker group,
and sends error blocks for every block of a ``cw_bad`` codeword and for an
invalid 257-bit block. At most 3 cycles from the word that completes a
257-bit block to the first of its 66-bit blocks.

rm_matcher
~~~~~~~~~~

============== === === ======================================================
Port           Dir W   Meaning
============== === === ======================================================
scan_en        in  1   clock gate test enable
cfg_rm_enable  in  1   insertion and deletion on
db_*           in      as rx_unpack drives them; no back-pressure
rm_data        out 132 two blocks, block 0 in [65:0] and sent first
rm_valid       out 1   1 from the second cycle after reset on
rm_ready       in  1   the transmit side takes the pair
frame_dropped  out 1   one-cycle pulse for each dropped frame
============== === === ======================================================

The FIFO is three ``ram_2p_32x46`` side by side: 32 entries of two blocks and
six flag bits. Start, insertion, deletion, drop and underrun follow the
interface specification (section Rate matching). The compactor takes the
blocks after the FIFO head, deletes idle blocks and closes the gap, and keeps
the block after each candidate visible for the later rule that spares an
idle block immediately followed by a start block. With the FIFO at its start
level, a block leaves at most 2 cycles after ``rm_ready`` asks for it.

tx_path
~~~~~~~

============== === === ======================================================
Port           Dir W   Meaning
============== === === ======================================================
scan_en        in  1   clock gate test enable
cfg_am_spacing in  14  marker spacing
rm_*                   as rm_matcher drives them
tx_data        out 160 lane n in [40n+39:40n]
tx_valid       out 4   lane word valid
tx_ready       in  4   lane word accepted
============== === === ======================================================

Units ``tx_transcode`` (four 66-bit blocks to one 257-bit block),
``tx_framer`` (marker group every ``cfg_am_spacing`` codewords, the first
after reset; 257-bit blocks into 110-bit message words), ``tx_rs_encode``
(11 symbols a cycle, 14 parity symbols) and ``tx_lane_dist`` (symbol k to
lane k mod 4, 40-bit words, a small output buffer a lane). At most 7 cycles
from the pair's transfer on ``rm_*`` to the lane word that carries bit 0 of
its 257-bit block, with the output buffers as full as the line rate keeps
them.

Top-level units
~~~~~~~~~~~~~~~

``pcs_top`` holds ``top_ahb`` (AHB-Lite slave and register file,
``clk_fabric``), ``top_cfg_cdc`` (configuration toggle crossing and reset
state crossings), ``top_stats`` (statistics engine with two
``ram_2p_64x64``, ``clk_core``), the core reset synchronizer, the port reset
registers and the four ``pcs_port`` instances ``u_port0`` to ``u_port3``.
