==========
Host port
==========

The host port connects the register bus to a gigabit Ethernet PHY over
RGMII. The receive MAC runs on the PHY's receive clock (rgmii_rx), checks
each frame and passes the good ones through a dual-clock frame FIFO to eth.
There the network layer answers ARP requests and ICMP echo requests itself
and hands each register request to the protocol engine, which follows the
rules of "Host register protocol". The engine executes requests on the
register bus in ctl and queues one reply at a time, which the network layer
wraps in UDP, IPv4 and Ethernet headers and the transmit MAC sends. A
management block resets and watches the PHY over MDIO and reads the MAC and
IP addresses from the I2C EEPROM.

================  =========  ===================================================
Block             Domain     Work
================  =========  ===================================================
``mac_rx``        rgmii_rx   preamble, CRC, length and destination checks, frame
                             FIFO into eth
``net_rx``        eth        Ethernet, ARP, IPv4, ICMP and UDP headers, request
                             and echo buffers
``proto_engine``  eth, ctl   check, execute, commit and transmit stages, receive
                             and reply buffers, bus master
``net_tx``        eth        reply, ARP and echo frames
``mac_tx``        eth        preamble, padding, CRC, inter-frame gap
``host_mgmt``     eth        PHY reset, MDIO, EEPROM, addresses, status light
``host_regs``     ctl        block 6 registers and event counters
================  =========  ===================================================

Internal interfaces
===================

Frame streams
-------------

``mac_rx`` hands frames to ``net_rx`` and ``net_tx`` hands them to
``mac_tx`` as byte streams on eth. A byte moves in a cycle with both
``frame_valid`` and ``frame_ready`` high, and ``frame_last`` marks the last
byte of a frame. A frame runs from the first byte of the destination address
to the last byte before the frame check sequence. ``mac_rx`` strips the FCS,
keeps any padding and presents only whole frames that passed every check.

``mac_tx`` adds the preamble, the SFD, padding to 64 bytes, the FCS and the
inter-frame gap. Once it has taken the first byte of a frame it takes one
byte in every cycle until ``frame_last``, so the sender must hold
``frame_valid`` high through the frame. While ``enable`` is low it takes
whole frames and drops them, so that the layers above never stall on a link
that is down.

Requests
--------

``request_free`` is high while the engine has a receive buffer free.
``net_rx`` samples it when the first payload byte of a UDP datagram to port
19795 arrives and drops the datagram (``ETH_EVENT_REQUEST_BUSY``) when it is
low. Otherwise it writes the UDP payload into that buffer as 32-bit words,
``request_waddr`` counting words from 0, with payload byte 0 in bits 31:24
and the last word padded with zeros. It then gives one pulse of either
``request_done``, with ``request_length`` (payload bytes) and the sender's
``request_mac``, ``request_ip`` and ``request_port`` valid in that cycle, or
``request_abort`` when a later check fails, which leaves the buffer free. The
engine keeps ``request_free`` high from the sampled byte to the pulse.

Replies
-------

The engine holds ``reply_valid`` and the job's fields steady until
``net_tx`` answers with a one-cycle ``reply_taken``. A refusal
(``reply_refusal`` high) is sent from the 20-byte ``reply_header``, byte 0 in
bits 159:152. Any other reply is read from reply buffer ``reply_buffer``,
``reply_length`` bytes long. ``net_tx`` sets ``reply_rbuffer`` and
``reply_raddr`` and gets the big-endian word in ``reply_rdata`` one cycle
later. ``reply_done`` pulses once for each job taken, when ``net_tx`` needs
the buffer no longer. The reply goes to the request's sender.

Addresses, link and events
--------------------------

``own_mac`` and ``own_ip`` hold still while ``address_valid`` is high, which
rises once after the EEPROM has been read or the build default chosen and
stays high until eth is reset. ``link_up`` is high while the PHY reports a
1000 Mb/s full-duplex link. ``mac_rx`` accepts frames only while both are
high.

Every block reports what it did as one-cycle event pulses in its own domain,
and ``host_regs`` counts them. The event numbers are in ``amber_pkg``
(``RX_EVENT_*`` on rgmii_rx, ``ETH_EVENT_*`` on eth).

The engine's bus master holds ``m_req``, ``m_write``, ``m_addr`` and
``m_wdata`` steady until ``m_ack`` and drops ``m_req`` in the cycle after the
acknowledge, like every master of the register bus.
