Interface
=========

This chapter states what is seen at the ports and registers of the engine, so
that the engine can be verified from outside. Where two requests can meet on
one address or resource it gives the outcome, or says that the order is free.
The message formats are those of :doc:`protocol`, the registers those of
:doc:`registers`, the balls and I/O standards those of :doc:`pins`, and the
clocks and resets those of :doc:`clocks`.

Ports
-----

================= ========= =====================================================
Port group        Clock     Seen at the port
================= ========= =====================================================
``rgmii_*``       rx, tx    RGMII at 1000 Mb/s only. Frames of one UDP port and
                            ARP for the engine's own address are taken, and only
                            frames that the host asked for leave, apart from
                            force frames, ``DONE`` and ``RESET``.
``phy_*``         mgmt      MDIO at most 2.5 MHz, PHY reset held low until the
                            PLLs lock, interrupt input
``sdram_*``       sdram     SDR SDRAM commands of the assumed part, forwarded
                            clock, the initialization sequence after each reset
                            of the sdram domain
``flash_*``       mgmt      QSPI commands to the configuration flash, never an
                            erase or program below the primary slot
``osc_clk``       \-        25 MHz reference of both PLLs
``led*``          mgmt      link, step and error indication
``button_reset_n`` \-       board reset of every domain
================= ========= =====================================================

Step results
------------

For a given system, setup, positions and ``FORCE_SHIFT`` the force records of a
step are a fixed function of those inputs, given by the bit-exact model of
:doc:`numerics`. The order in which pairs are filtered, arbitrated, computed
or added, and every stall, never change a bit of the result. A step that is
resent, after an abort, a link loss or a reset of one domain, gives the same
bits as the first attempt would have.

The status flags of a step are a function of the same inputs, except
``CELL_MISMATCH``, which depends only on the positions and the cells they were
sent in.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Requests
     - Outcome
     - Order
   * - Pair results from the three pipelines for one partner atom, in one
       cycle or in consecutive cycles, and a home add for the same entry
     - The entry ends as the exact sum of all contributions. No update is
       lost, doubled or stalled by the collision (force-cache forwarding, see
       :doc:`force_cache`).
     - free
   * - More updates for one lane than it can retire, from all three pipelines
     - Updates wait in the update queues. An arbiter issues a pair only with a
       credit, so the queues never overflow and the result is unchanged.
     - free
   * - A position frame received twice, or after it was written
     - Written once, or written again with the same records. A frame already
       written is dropped and counted in ``RX_DUPLICATE``.
     - free
   * - A step header with another label while a step runs
     - The step held is aborted and its state cleared. The new header is not
       kept, and the host resends it after its timer.
     - the abort completes first
   * - A step header, a position frame or a query during an abort
     - Dropped and counted in ``RX_BUSY``.
     - \-
   * - A register write, ``LOAD_DATA`` or ``LOAD_COMMIT`` while a step is
       held or an abort runs
     - Refused with ``BUSY``. Nothing is written, so nothing a step uses can
       change during it.
     - \-
   * - A register read at any time
     - Answered with the current value. Reads have no side effect.
     - free
   * - A host write to a counter in the cycle of an event that it counts
     - The counter holds the written value and the event is not counted. An
       increment that has reached the unit but is not yet added when the
       write lands is dropped the same way. A host that clears a counter
       then counts only events after its write, which is the usual rule for
       counters cleared by a write.
     - the write wins
   * - A ``LOAD_DATA`` copy that arrives after its region was committed
     - The region is marked not committed, and the next step header is
       refused with ``NOT_READY`` until the host commits again.
     - \-
   * - ``FLASH_BEGIN`` while a step is held, or a step header during an
       update
     - Refused with ``BUSY``.
     - \-
   * - A link loss during a step
     - The step is aborted. Frames waiting for transmission are discarded and
       counted in ``TX_DISCARDED``. Loaded regions and registers are kept.
     - \-
   * - A reset of one clock domain during a step
     - The step is aborted, and ``RESET`` with the domain number is sent once
       the domain has left reset. A crossing into the domain is reset as one
       unit and refuses transfers until both halves are out of reset, so no
       word is lost, doubled or invented at either side.
     - \-
   * - A reset of the sdram domain at any time
     - The static records and far lists are marked not committed, because an
       interrupted access or a stopped refresh can damage them. Steps are
       refused with ``NOT_READY`` until they are loaded again.
     - \-
   * - ``DONE`` and the last force frames of a step
     - Both are sent. ``DONE`` can arrive before the last force frame, and the
       host takes the step only when it holds both.
     - free
   * - Several SDRAM clients in one cycle
     - Received-frame writes are served first, the others in turn. The order
       changes timing only.
     - free
