FRER unit
=========

The FRER unit is the frame replication and elimination block (IEEE 802.1CB)
of a 24-port industrial switch in IHP SG13G2. For every tagged frame it
decides whether the frame is the first copy of its stream or a duplicate, at
156.25 MHz in the A stepping and 162.5 MHz in the B stepping.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   models
   verification
   integration
   design_review
