Connection-context cache
========================

The connection-context cache keeps the per-connection state of one packet-processing cluster of the DPU in four
banks of 16 KiB, interleaved by 64-byte line, in front of host memory. Dirty lines leave the banks through a
write-combining victim buffer, which serves them back on a later miss and writes them to host memory as full bursts
over an AXI4 master. The block runs at 1.0 GHz in ASAP7, with AXI4-Lite registers on a register clock of half that
frequency, and is built as a top level with one bank partition placed four times.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   protocol_models
   verification
   design_review
   release
