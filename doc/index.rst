kowhai-tsn
==========

.. toctree::
   :maxdepth: 2

   plan
   interface
   stream_recovery
   integration
   design_review
