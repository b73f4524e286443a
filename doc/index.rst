Skalica-RUA
===========

Skalica-RUA is the remote update aggregator of one compute-die link of the
graph-analytics NIC chiplet. It receives updates from four forwarded-clock
double-data-rate lanes, combines updates to the same key in four hash-table
banks, and sends evicted and aged entries to the router in packets. It is
built in ASAP7 at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   frontend
   bank
   packer
   integration
   exceptions
   design_review
