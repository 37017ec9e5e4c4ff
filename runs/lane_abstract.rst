Lane views for the top
======================

The top reads the lane as an abstract LEF (``write_abstract_lef
-bloat_occupied_layers``) and one Liberty view a corner (``write_timing_model``),
each corner written in a session of its own. Both come from the placed lane.

Diagnosis
---------

The first SS view of the placed lane gave its clock pins several nanoseconds of
insertion delay::

  pin("core_clk") ... timing_type : min_clock_tree_path ; values("3796.55737")
                      timing_type : max_clock_tree_path ; values("5082.07031")

At placement the lane has no clock buffers, so each root mux drives its whole
register set through one net. The top then read every lane input with a setup
requirement 3.8 ns too early, and core_clk at the top missed by 3.5 ns on the
``txb`` inputs of lane 7.

Fix
---

``abstract.tcl`` builds the clock trees in its own session, without writing
the database, and writes the view with propagated clocks. The SDC's
``WBL_SDC_VIEW`` leaves out the port drivers, so that ``write_timing_model``
does not count them into every arc.

.. list-table::
   :header-rows: 1

   * - View
     - core_clk tree path, min rise (ps)
     - core_clk tree path, max rise (ps)
   * - placed, unbuffered clock nets
     - 3,797
     - 5,082
   * - placed, trees built in the view session
     - 268
     - 299

The views are still estimates: the lane's own tree will differ once it is built
and routed, and the top must be balanced again to the routed lane's views.

Routed views
------------

``flow/abstract.tcl`` now writes the views from the routed lane
(``6_final.odb`` with ``6_final.spef``) with the SDC read after the tree, and
adds a TT view, so that the top is balanced to the lane as built. SS, TT and FF
are each written in a session of their own. No routed lane exists yet, so
these views have not been written.
