kowhai-tsn
==========

.. toctree::
   :maxdepth: 2

   plan
   interface
   stream_recovery
   integration
   pad_order
   chains
   chains_eco
   design_review
   release
