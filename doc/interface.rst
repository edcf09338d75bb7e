mcl_lane interface specification
================================

This document gives everything that can be seen at the ports and registers of ``mcl_lane``, with the outcome wherever
requests can meet on one address or resource. The line format, the hash and the rebuild arithmetic are defined in the
specification, and a test can compute every expected image from them.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 ns
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``host_wr_valid``, ``host_wr_ready``
     - in, out
     - 1
     - clk
     - host write stream handshake
   * - ``host_wr_tag``
     - in
     - 16
     - clk
     - tag of the line
   * - ``host_wr_data``
     - in
     - 512
     - clk
     - line to be stored
   * - ``mem_wr_valid``, ``mem_wr_ready``
     - out, in
     - 1
     - clk
     - memory write stream handshake
   * - ``mem_wr_tag``
     - out
     - 16
     - clk
     - tag, as given on ``host_wr``
   * - ``mem_wr_header``
     - out
     - 2
     - clk
     - bit 0 compressed, bit 1 generation
   * - ``mem_wr_data``
     - out
     - 512
     - clk
     - stored image
   * - ``mem_rd_valid``, ``mem_rd_ready``
     - in, out
     - 1
     - clk
     - memory read stream handshake
   * - ``mem_rd_tag``
     - in
     - 16
     - clk
     - tag of the line read
   * - ``mem_rd_header``
     - in
     - 2
     - clk
     - header stored with the line
   * - ``mem_rd_data``
     - in
     - 512
     - clk
     - stored image
   * - ``host_rd_valid``, ``host_rd_ready``
     - out, in
     - 1
     - clk
     - host read stream handshake
   * - ``host_rd_tag``
     - out
     - 16
     - clk
     - tag, as given on ``mem_rd``
   * - ``host_rd_data``
     - out
     - 512
     - clk
     - decoded line, zero on an error
   * - ``host_rd_error``
     - out
     - 1
     - clk
     - the line could not be decoded
   * - ``pass_in``
     - in
     - 576
     - clk
     - neighbouring channel's read-return bus
   * - ``pass_out``
     - out
     - 576
     - clk
     - ``pass_in`` two cycles later
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - register-domain reset, active low
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1
     - reg_clk
     - four-phase handshake
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - reg_clk
     - register address
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32
     - reg_clk
     - write and read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - clk, reg_clk
     - scan chains, ``scan_out`` is 0 while ``scan_en`` is 0

Streams
-------

The four streams use valid and ready. A transfer takes place on a rising edge of ``clk`` at which valid and ready are
both high. Valid never waits for ready, and data, tag and header hold while valid is high without ready. Every output
of the lane is driven from a register, and no ready depends on a valid in the same cycle. Lines leave each direction in
the order in which they entered, with their tags, and no line is dropped or repeated outside a core reset.

With both outputs always ready, each direction accepts a line every 8 cycles. A line read leaves on ``host_rd``
``12 + ceil(128/LOOKAHEAD)`` cycles after the edge on which it entered, 20 at the delivered ``LOOKAHEAD`` of 16, and a
line written leaves on ``mem_wr`` 13 cycles after it entered. In the ECO revision a read leaves one cycle later when a
forced install cycle falls while it is in the lane (see `ECO revision`_). A ready may be low at any time, and the
lane then holds the line until it is taken. Back-pressure on one direction does not stop the other.

Write stream outcome
~~~~~~~~~~~~~~~~~~~~

Each line given on ``host_wr`` leaves on ``mem_wr`` with the same tag, as exactly one of these.

- A compressed image with ``header = {g, 1}``, where ``g`` is the generation current when the line's encoding began,
  when generation ``g`` is installed and each half's codes fit in 128 bits.
- The unchanged line with ``header = 2'b00`` otherwise.

The compressed image is the one that the specification's line format and the code tables of generation ``g`` define.

Read stream outcome
~~~~~~~~~~~~~~~~~~~

Each line given on ``mem_rd`` leaves on ``host_rd`` with the same tag.

- A raw line (``header[0] = 0``) leaves unchanged with ``host_rd_error`` low, whatever ``header[1]`` holds.
- A compressed line leaves decoded with ``host_rd_error`` low when its generation is installed and both halves
  decode as the specification defines.
- Any other compressed line leaves with ``host_rd_error`` high and an all-zero ``host_rd_data``. That covers an
  uninstalled generation, an invalid code, a code that starts at position 128 or later, and a code or literal that
  ends past position 128.

Registers
---------

Registers are 32 bits wide and addressed by ``reg_addr`` as a word index. A read of an address that is not listed
returns 0, and a write to it or to a read-only register has no effect. Counters count up by one, wrap at 2^32, and are
cleared only by a core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x00
     - ``ID``
     - read
     - ``0x4D434C01``
   * - 0x01
     - ``CONTROL``
     - read, write
     - bit 0 ``SAMPLE_ENABLE`` (reset 0), bit 1 ``REBUILD`` (write 1 to start a rebuild, reads 0)
   * - 0x02
     - ``STATUS``
     - read
     - bit 0 ``GENERATION`` (G), bit 1 ``INSTALLED0``, bit 2 ``INSTALLED1``, bit 3 ``REBUILD_BUSY``, bit 4
       ``INIT_DONE``, bit 5 ``SAMPLE_FULL``
   * - 0x03
     - ``SAMPLE_COUNT``
     - read
     - bits 15:0 the sampled-symbol counter S, which counts one as each symbol of a sampled line is counted
   * - 0x04
     - ``COMPRESSED_LINES``
     - read
     - lines sent compressed on ``mem_wr``
   * - 0x05
     - ``RAW_LINES``
     - read
     - lines sent raw on ``mem_wr``
   * - 0x06
     - ``DECODED_LINES``
     - read
     - compressed lines sent without error on ``host_rd``
   * - 0x07
     - ``ERROR_LINES``
     - read
     - lines sent with ``host_rd_error`` on ``host_rd``
   * - 0x08
     - ``SAMPLED_LINES``
     - read
     - lines chosen by the sampler, counting a line when it is chosen

Line counters count transfers on their stream. A write of ``CONTROL`` sets ``SAMPLE_ENABLE`` from bit 0 and starts a
rebuild when bit 1 is 1, ``INIT_DONE`` is set and ``REBUILD_BUSY`` is clear. ``REBUILD_BUSY`` is set from the write
until sampling resumes. Bits not listed read 0.

Register handshake
------------------

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The lane performs the
access in the core domain and raises ``reg_ack``. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high. The
requester then drops ``reg_req``, and the lane drops ``reg_ack``. ``reg_ack`` rises only while ``reg_req`` is high,
once for each request, and stays high until ``reg_req`` falls. A reset of either domain in phase A or B is the only
exception (Resets).
The port's crossing relies on the periods of 1.0 ns on ``clk`` and 10 ns on ``reg_clk``, since the core drops its
acknowledge within five ``clk`` cycles of the request's fall, inside one ``reg_clk`` cycle.
Address, direction and write data must hold from the rise of ``reg_req`` until ``reg_ack`` rises. A read returns the
register as it stood when the core performed the access. The four phases are named as follows.

.. list-table::
   :header-rows: 1

   * - phase
     - ``reg_req``
     - ``reg_ack``
   * - A, request
     - 1
     - 0
   * - B, acknowledged
     - 1
     - 1
   * - C, release
     - 0
     - 1
   * - D, idle
     - 0
     - 0

Requests that meet
------------------

Register accesses during a rebuild
   Every register can be read during a rebuild. ``STATUS`` shows ``REBUILD_BUSY`` and the generation bits as they
   stand. A ``CONTROL`` write takes effect on ``SAMPLE_ENABLE`` at once, and its ``REBUILD`` bit is ignored.

Sampling during a rebuild
   No line is sampled from the write that starts a rebuild until sampling resumes, and the 64-line index keeps
   counting. A line chosen before the start is counted in full before the first pass.

A read of a line during an install
   ``installed[!G]`` is cleared at the start of a rebuild, so a compressed line of the generation being installed
   leaves with ``host_rd_error`` from then until ``G`` flips. A line of generation ``G`` decodes correctly
   throughout. In the base revision the decoder is frozen during the fourth pass, 514 cycles, and reads wait for it.
   In the ECO revision reads go on during the fourth pass, as given under `ECO revision`_.
   A line of generation ``!G`` that was already in the decoder when the rebuild started must not be outstanding when
   the fourth pass begins, and its payload is not defined if it is.

A write of a line during an install
   The encoder is frozen during the third pass, about 520 cycles, and ``host_wr_ready`` stays low once its ingress
   register is full. A line whose encoding began before ``G`` flips is encoded with the old generation and carries it
   in its header, and a line that begins after the flip uses the new one. A line held in the encoder by back-pressure
   from before one rebuild until the third pass of the next one would be encoded with a mix of old and new codes of
   its generation, so software must not start a rebuild until every line accepted before the previous rebuild's
   ``REBUILD_BUSY`` cleared has left on ``mem_wr``. Such a line may carry generation ``!G``, and it is then a stored
   line of ``!G``.

Back-pressure during a freeze
   A freeze by the rebuild and a freeze by a full skid line add up. The pipeline moves only when neither holds it, and
   no line is lost, repeated or reordered. In the ECO revision an install access is performed in every cycle of a
   skid-line freeze, and a forced install cycle that falls in one adds no cycle.

Two streams on one table
   The write and read streams use separate tables and never delay each other, except through the freezes above.

Resets
------

A core reset (``rst_n`` low) drops every line in flight and both table generations, clears the counters,
``CONTROL`` and ``S``, and starts initialization when it ends. Compressed lines stored before it can no longer be
decoded and read back with ``host_rd_error``. ``rst_n`` is sampled by ``clk``, which must run during the reset, and
must stay low for at least four ``clk`` cycles. Every output changes only on a ``clk`` edge. Counting as edge 1 the
first ``clk`` edge that samples ``rst_n`` low (the edge after it falls, or the one after that), the outputs behave as
follows.

.. list-table::
   :header-rows: 1

   * - edge
     - outputs
   * - 1 and 2
     - unchanged, and transfers complete normally
   * - 3
     - ``host_wr_ready`` and ``mem_rd_ready`` fall. A line taken on this edge is still accepted.
   * - 4
     - the core is reset. ``host_rd_valid`` and ``mem_wr_valid`` fall, and a line whose valid was high before this
       edge may still be taken on it.

Every line still inside the lane at edge 4 is dropped, including those accepted on edges 1 to 3. The core's flops run again from the third ``clk`` edge that samples ``rst_n`` high, and ``host_wr_ready`` and ``mem_rd_ready`` stay low until ``INIT_DONE``, about 260 cycles
after ``rst_n`` rises. ``pass_out`` keeps following ``pass_in`` through a core reset, two cycles behind it. The
register domain keeps running.

A register-domain reset (``reg_rst_n`` low) is sampled by ``reg_clk`` in the same way, and ``reg_clk`` must run
during it for at least four cycles. ``reg_ack`` and ``reg_rdata`` are cleared on the fourth ``reg_clk`` edge, counted
as above. The core and its streams keep running, and the core sees the request fall and completes its side of the
handshake. A request that is high on the fourth ``reg_clk`` edge that samples ``reg_rst_n`` low, the edge that clears
``reg_ack``, is taken as raised before the reset, even when it rose after ``reg_rst_n`` fell. It is never passed to
the core again and never acknowledged, and the requester must drop ``reg_req`` before its next access. A request
raised after that edge is passed on once the core's acknowledge has been seen low.

The outcome of a reset of either side in each phase of a register access follows.

.. list-table::
   :header-rows: 1

   * - phase
     - core reset alone
     - register-domain reset alone
   * - A
     - The access is performed once. When the core had not performed it before entering reset, it is performed
       after the reset ends and acknowledged normally. When it had, the outcome is that of phase B, and the
       acknowledge that was already crossing may first raise ``reg_ack`` for one ``reg_clk`` cycle during the
       reset, with the access's read data.
     - The access may or may not have been performed, and it is never performed twice. It is never acknowledged,
       and ``reg_ack`` stays low after the reset until the requester has dropped ``reg_req``.
   * - B
     - The access was performed once. ``reg_ack`` falls during the reset. While ``reg_req`` is still high it rises
       again after the reset without a second access, and a read then returns 0.
     - The access was performed once. ``reg_ack`` falls with the reset and stays low.
   * - C
     - ``reg_ack`` falls and the handshake ends normally.
     - ``reg_ack`` falls and the handshake ends normally.
   * - D
     - No effect on the register port.
     - No effect.

The core keeps watching the request level through its own reset. A request raised while the core is in reset waits,
unacknowledged, and is performed once the core's reset ends, before ``INIT_DONE``. A request raised after a
register-domain reset has ended is performed normally. A write of ``CONTROL.REBUILD`` that is performed before
``INIT_DONE`` starts no rebuild, as at any other time during initialization.

Modes
-----

In the functional mode ``scan_en`` is 0. In the ``shift`` mode ``scan_en`` is 1, both clocks run at 10 ns, and the
scan chains shift from ``scan_in`` to ``scan_out``. The content of every register is lost in shift. The RTL carries
the scan ports with ``scan_out`` tied low, and the chains are added after placement.

ECO revision
------------

The ECO revision has the ports, registers, line outcomes and write-stream timing of the base revision. It differs
only during the fourth pass of a rebuild, in which reads go on while the dictionaries are installed. These rules fix
the cycles in which the decode pipeline is frozen for an install, called forced cycles.

- An install access, a dictionary read or write of the fourth pass, is performed in the first cycle in which none of
  the four dictionaries has a decode lookup. Each cycle in which the access is requested and not performed is a
  waiting cycle.
- The 32nd waiting cycle of an access makes the next cycle a forced cycle. In a forced cycle the decode pipeline is
  frozen as by a full skid line, no lookup issues, and the access is performed.
- The count of waiting cycles is cleared by a core reset and by every cycle that is not a waiting cycle.

All four dictionaries are idle in a frozen cycle, in a cycle without a compressed line in the dictionary read stage,
and in a pair whose four symbols are escapes. In a forced cycle no line moves through the decode pipeline, the output
register and skid line still deliver to ``host_rd``, and ``mem_rd_ready`` may be low. Forced cycles are at least 33
cycles apart. With ``host_rd_ready`` high a read takes ``12 + ceil(128/LOOKAHEAD)`` cycles, 20 at the delivered
``LOOKAHEAD`` of 16, plus one for each forced cycle while it is in the lane, so at most one cycle more.

Full read load below means a compressed line offered on ``mem_rd`` whenever ``mem_rd_ready`` is high, with
``host_rd_ready`` always high and no pair of four escapes. Every install access then waits 32 cycles and is
performed in the forced 33rd. ``n`` is the number of nonempty sample entries, each of which costs one dictionary read
and one write.

.. list-table::
   :header-rows: 1

   * - during the fourth pass
     - base revision
     - ECO revision
   * - decode pipeline
     - frozen for the whole pass
     - frozen in forced cycles only
   * - read latency with ``host_rd_ready`` high
     - up to 20 + 514 = 534 cycles
     - ``12 + ceil(128/LOOKAHEAD)`` cycles, 20 at the delivered ``LOOKAHEAD`` of 16, and one cycle more for a line in
       the lane during a forced cycle
   * - read rate at full read load
     - none
     - 4 lines in 33 cycles
   * - length of the pass at full read load
     - 514 cycles
     - 514 + 64 n cycles, 16,898 for a full table
   * - ``REBUILD_BUSY`` at full read load
     - about 1,850 cycles from the access
     - 64 n cycles longer, about 18,200 for a full table

At lighter read load the installs take idle cycles, and the pass takes between 514 and 514 + 64 n cycles. ``G``
therefore flips later than in the base revision for the same traffic. Until the flip, compressed lines of the
generation being installed leave with ``host_rd_error`` and written lines are encoded with the old generation, as the
read and write stream outcomes define.

Requests meet in the ECO revision as follows.

A decode lookup and an install access on one dictionary
   The lookup is performed and the install access waits. A line of generation ``G`` decodes correctly throughout the
   fourth pass, because an install changes only the ``!G`` half of a word and keeps the ``G`` half it read. Lines of
   ``!G`` are handled as under A read of a line during an install.

A forced install and back-pressure
   While a full skid line holds the decode pipeline, no dictionary has a lookup, so an install access is performed
   in each cycle of the freeze and none waits. A forced cycle that falls in a skid-line freeze holds the pipeline for
   no extra cycle. No line is lost, repeated or reordered.

A core reset during the fourth pass
   Edges 1 to 3 of the core reset run normally, forced cycles included. On edge 4 the waiting count, the freeze and
   the rebuild are reset with the rest of the core, as in the base revision. No install access follows the reset,
   ``REBUILD_BUSY`` is clear and neither generation is installed.

A register-domain reset during the fourth pass
   The core does not see it. The fourth pass, its waiting count and its forced cycles go on as without the reset, and
   ``REBUILD_BUSY`` stays set until the rebuild ends. A register access cut by the reset has the outcome given under
   Resets.
