Units and internal interfaces
-----------------------------

The engine is split into the units below. Every stream between them uses a
``valid`` and ``ready`` pair and moves one item in each cycle where both are
high. Every unit resets on its own domain reset, and a crossing between
domains sits inside the unit named as its owner. An event that crosses
domains is a toggle (``*_toggle``) that the sender flips once per event and
the receiver synchronizes and edge-detects. A value that travels with such
an event is held stable by the sender until the next event.

==============  ===============  ===========================================
Unit            Clock            Contents
==============  ===============  ===========================================
host_port       qspi_sclk,       QSPI target, register file, list state,
                clk_ctl          upload FIFOs, pending-write log, watchdog
geometry        clk_ctl          list parser, transform, lighting, clipping,
                                 projection, setup, list writer, head and
                                 tail tables
walker          clk_render       frame control and swap, bucket merge,
                                 active list, span setup, span queues,
                                 ledger
span_pipeline   clk_render       four instances: interpolation, reciprocal,
                                 L1 texel cache, miss FIFO, palette,
                                 depth test, line buffers
memory          clk_mem,         texel arbiter, texture and list SRAM
                clk_render,      controllers with their pads, crossing
                clk_ctl          FIFOs
post            clk_render,      render state, post-processing window, color
                clk_pix          cache, panel timing and pads
==============  ===============  ===========================================

List stream (host_port to geometry, clk_ctl)
   ``list_valid``, ``list_ready``, ``list_kind[1:0]`` (0 data word, 1 list
   start, 2 list end, 3 discard), ``list_word[31:0]``. The host port sends a
   discard item when the back list turns bad, so geometry stops work on it.
   Geometry answers with ``geom_parse_error`` and ``geom_drained`` (clk_ctl
   pulses, the second after the last record and link of a list end are written).

Texture writes (host_port to memory, clk_ctl)
   ``texw_valid``, ``texw_ready``, ``texw_addr[18:0]``, ``texw_data[63:0]``.
   ``mem_texw_lost`` (pulse, clk_ctl) reports accepted words lost to a
   clk_mem reset.

List SRAM ports (memory)
   Geometry side in clk_ctl: ``lsw_valid``, ``lsw_ready``, ``lsw_write``,
   ``lsw_addr[18:0]``, ``lsw_wdata[35:0]``, and read data
   ``lsr_valid``, ``lsr_data[35:0]`` in request order. Walker side in
   clk_render: ``lwr_valid``, ``lwr_ready``, ``lwr_addr[18:0]``, and
   ``lwd_valid``, ``lwd_data[35:0]`` in request order. The requester must
   accept every returned word, so it keeps room for what it has requested.

Head tables (geometry to walker)
   Each half has a head table of 480 entries of 13 bits in block RAM, with a
   valid bit per entry cleared by list start. The walker reads the front
   half in clk_render: ``head_addr[8:0]``, ``head_half``, and one cycle
   later ``head_data[13:0]`` (bit 13 valid).

List control (host_port, walker)
   ``list_complete`` (level, clk_ctl) is high while a complete list waits.
   The walker samples it at its frame start and flips
   ``list_swapped_toggle`` when it swaps. ``front_half`` (clk_render, walker) names the
   half being drawn, and ``back_half`` is its inverse in clk_ctl, changed
   only by the swap acknowledge.

Render state log (host_port to post)
   The log is a dual-clock RAM of 512 entries of ``{addr[8:0], data[23:0]}``
   written in clk_ctl. At a swap the walker flips ``log_apply_toggle``, post reads
   ``log_count`` entries with ``log_raddr`` and ``log_rdata`` and flips
   ``log_applied_toggle``, and only then does the walker start the first line. The
   host port clears the log on ``log_applied`` and on a discard. Render state
   addresses are the register addresses minus 0x0010, so the palette is at
   0x0F0 to 0x1EF.

Span queues (walker to span_pipeline k, clk_render)
   ``span_valid``, ``span_ready``, ``span_kind`` (0 span, 1 pair end),
   ``span_data[451:0]``. A pair end item carries the pair number in bits
   7:0 and is sent for every pair, including a pair with no spans. The span
   vector packs, from bit 0: ``y`` 9, ``x_first`` 10, ``x_end`` 10, ``id``
   11, ``toon`` 1, ``fog`` 1, ``edge_index`` 2, ``alpha_test`` 1, ``format``
   2, ``clamp_u`` 1, ``clamp_v`` 1, ``width_code`` 3, ``height_code`` 3,
   ``palette_bank`` 4, ``base`` 19, ``ps`` 5, then ``Q_start`` 48, ``dQdx``
   44, ``U_start`` 48, ``dUdx`` 44, ``V_start`` 48, ``dVdx`` 44,
   ``I_start`` 48, ``dIdx`` 44, then the shadow flag, 452 bits in all. A
   pair end item has bit 451 clear.

Texel requests (span_pipeline k to memory, clk_render)
   ``treq_valid``, ``treq_ready``, ``treq_addr[18:0]``, ``treq_pair[7:0]``,
   and returns ``tret_valid``, ``tret_data[63:0]`` in request order with no
   back-pressure. The pipeline never has more requests outstanding than its
   miss FIFO can hold.

Line buffers (span_pipeline k to post, clk_render)
   ``pair_done`` (level, with ``pair_number[7:0]``) is high when both lines
   of a pair are finished. Post reads ``lb_addr[10:0]`` (bit 10 selects the
   second line of the pair, bits 9:0 are x) and gets ``lb_data[63:0]`` one
   cycle later. The pipeline clears each pixel after post has read it, and
   post pulses ``pair_release`` after reading both lines, which lets the
   pipeline start its next pair.

Palette reads (post to span_pipeline, clk_render)
   Post owns the render state and gives each pipeline its own copy of the
   palette, read with ``pal_addr[7:0]`` and ``pal_data[15:0]`` one cycle
   later.

Frame start (post to walker and host_port)
   ``frame_start_toggle`` flips at every render frame start of the panel
   timing generator in clk_pix. The walker and the host port synchronize
   it.
   ``lines_released[9:0]`` (clk_pix, Gray coded) counts the panel lines
   finished since the frame start.
