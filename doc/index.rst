Pamir-SIC
=========

Pamir-SIC is a DVB-RCS2 random-access interference canceller and replica combiner on IHP SG13G2.
It stores the soft symbols of each random-access block, sends combined replicas of every pending burst to the turbo decoder, and cancels every replica of each burst that the decoder returns.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   protocol_models
   integration
   handoff
   known_risks
   design_review
