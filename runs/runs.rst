.. ----------------------------------------------------------------------
.. runs.rst   Table of flow runs
.. ----------------------------------------------------------------------

==========
Flow runs
==========

Every run that decided something is listed below, with its record. Timing
is at the slow corner with 5% derates; before the clock tree, clocks are
ideal. The DRC count of r07 is the sign-off run's router markers and
shorts. Area is the standard-cell area with taps, without macros.

=====  ==============  ===============  ========  =========  ==========  ========  =========  =========
Run    Commit          Stage reached    WNS (ps)  TNS (ps)   Hold (ps)   Overflow  DRC count  Area um2
=====  ==============  ===============  ========  =========  ==========  ========  =========  =========
r01    5df3718         detailed place   -87.8     -6,639     21.6 ideal  --        --         16,368
r02    684259b         detailed place   -152.5    -7,763     20.5 ideal  --        --         13,616
r03    5660f8f         detailed place   -36.0     -36        23.1 ideal  --        --         13,251
r04    5660f8f         global route     -195.2    -7,821     -97.4       0         --         13,979
r05    before d5badf2  global route     -121.1    -1,036     -24.2 FF    0         --         --
r06    dc822d5         global route     -82.5     -1,169     -65.8 FF    0         --         --
r07    63b1eb9         sign-off         -130.8    -5,660     -27.3 FF    0         56 + 10    14,253
r08    0ef548f         global route     -89.9     -775       +7.7 FF     0         --         --
=====  ==============  ===============  ========  =========  ==========  ========  =========  =========
