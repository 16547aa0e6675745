Timing models: clock-to-output arcs without on-chip variation
=============================================================

Run ``model-check-1`` measured the top's timing models against the final layout of run ``top-route-8``, the layout of commit ``f74875a``, read from its exported build tree. It ran ``make timing-model-check`` with ``MODEL_TOP_FINAL`` and ``MODEL_TILE_FINAL`` set to that tree's final folders. Each port group was timed twice under the same clocks, drivers, loads and port delays: on the flat layout (both netlists and the SPEF of the top and of every tile copy, propagated clocks, 5% on-chip variation) and on the model inside a wrapper, with nothing but the model and the kit's buffer library loaded. The budgets count from the mean clock arrival at the top's own registers, which the flat session measured as 398.8 ps (``clk``) and 119.6 ps (``ring_clk``) at SS, and 249.5 ps and 76.5 ps at FF. Setup was timed at SS and hold at FF, in the functional mode. Each flat session took about three minutes on 4 threads and 4.5 GB.

The models as delivered failed the check in eight groups, every one of them an output. The worst output path shows the cause::

    flat layout    422.8  clock network delay (propagated)    750.3  data arrival time    186.4  slack
    model           14.9  clock network delay (propagated)    715.2  data arrival time    221.6  slack

In the session that writes the model, the same path arrives at the port 725.5 ps after the clock edge, while the model's late arc gives 690.8 ps at that slew and load, which is exactly 725.5 / 1.05. A model written with a late cell derate of 1.5 had the same clock-to-output arcs and setup checks 100 ps longer. The model writer therefore derates its setup and hold checks but leaves its delay arcs at nominal delay. The outputs then came out 5% too fast at SS and 5% too slow at FF, which makes both checks kinder. With the constraints' 5% derates added to the wrapper session, no group of the delivered models came out more than 0.5 ps kinder than the layout, which confirms the cause.

``flow/top/model.tcl`` now scales every delay table of the written model by the constraints' global derate, late in the plain groups and early in those with an ``sdf_cond``, which hold the early times. The setup and hold checks and the transition tables stay as written. Both models were written afresh from the exported final database with ``make timing-model-write`` into ``build/models/written``, and ``make timing-model-check MODEL_LIBERTY_DIR=build/models/written`` passed::

    model check: passed, 20 groups within 3.0 ps or harsher on the model

Slack in ps. The difference is the model's slack less the layout's, so a positive difference means that the model is kinder.

==============================  =======  =========  ==========  =======  ==========
Setup at SS                     Layout   Delivered  Difference  Fixed    Difference
==============================  =======  =========  ==========  =======  ==========
Input samples (``in_*``)        196.8    197.7      +0.9        197.7    +0.9
Compute reset (``rst_n``)       244.3    245.9      +1.6        245.9    +1.6
Scan inputs 0 to 3              108.7    110.2      +1.5        110.2    +1.5
Outputs (``out_*``)             186.4    221.6      +35.2       186.5    +0.1
Scan outputs 0 to 3             179.5    215.1      +35.6       179.7    +0.2
Ring inputs                     3131.1   3128.3     -2.8        3128.3   -2.8
Ring reset (``ring_rst_n``)     3599.6   3600.5     +0.9        3600.5   +0.9
Ring outputs                    3490.5   3508.0     +17.6       3490.5   +0.0
Scan input 4                    7183.9   7184.7     +0.8        7184.7   +0.8
Scan output 4                   7126.0   7143.1     +17.1       7126.1   +0.1
==============================  =======  =========  ==========  =======  ==========

==============================  =======  =========  ==========  =======  ==========
Hold at FF                      Layout   Delivered  Difference  Fixed    Difference
==============================  =======  =========  ==========  =======  ==========
Input samples (``in_*``)        44.5     44.6       +0.1        44.6     +0.1
Compute reset (``rst_n``)       68.7     69.2       +0.5        69.2     +0.5
Scan inputs 0 to 3              92.8     92.9       +0.1        92.9     +0.1
Outputs (``out_*``)             24.9     40.0       +15.1       25.4     +0.5
Scan outputs 0 to 3             80.0     97.9       +17.9       80.4     +0.5
Ring inputs                     14.4     15.4       +1.0        15.4     +1.0
Ring reset (``ring_rst_n``)     43.9     44.3       +0.4        44.3     +0.4
Ring outputs                    68.3     76.4       +8.1        68.6     +0.3
Scan input 4                    31.1     31.2       +0.1        31.2     +0.1
Scan output 4                   95.7     105.4      +9.6        96.1     +0.4
==============================  =======  =========  ==========  =======  ==========

``make timing-model-check-bad`` took the fixed slow model with every ``out_data`` delay 20 ps shorter. The check read the outputs 20.1 ps kinder than the layout and failed by its verdict, as it must.

Not checked here: the shift mode, for which no model is written; the models' clock tree delays (``min_clock_tree_path`` and ``max_clock_tree_path``), which are still nominal and which the timer does not use for paths; and ``scan_en``, which has no timed path under case analysis. No port group passes an SRAM, so none of these figures rests on the typical-only memory views. The models in ``build/dpd_top/final`` and in the exported tree keep the fault until the top's final stage runs again. A chip session that derates the macro's arcs on top of this model will count the variation twice on the outputs, which is pessimistic.
