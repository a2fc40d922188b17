Aarau-RIC
=========

Aarau-RIC is a remote-interference canceller for a four-antenna TDD radio,
built in ASAP7. It removes a distant base station's downlink from the four
uplink streams with an RLS-adapted FIR per antenna.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   release_notes
