Hand-off views against the layout
=================================

``make handoff-checks`` holds the hand-off views to the routed layout. ``make check-lef-pins`` compares the
abstract's 1,523 pins (1,616 shapes) with the routed DEF by name, layer and shape and passes on both revisions. Its
bad input, a copy of the LEF with ``s_cand_tvalid`` moved 0.864 um north, fails on that pin.

``make check-liberty`` compares every clock-to-output and setup figure of the stream ports in each corner's Liberty
model with a timing run of the routed layout at that corner alone, within 2 ps or 1%. Clock-to-output agrees within
1 ps at every corner. Setup of rising ``s_cand_tdata`` into the ingress registers does not, on the final revision's
views (commit 6ff373e)::

    FAIL liberty build/flow/views/charoite_SS.lib at SS: 352 figures compared, 15 off, worst +5.88 ps at setup s_cand_tdata[36] rise (tolerance 2 ps or 1%)
    FAIL liberty build/flow/views/charoite_TT.lib at TT: 352 figures compared, 15 off, worst +3.84 ps at setup s_cand_tdata[36] rise (tolerance 2 ps or 1%)
    FAIL liberty build/flow/views/charoite_FF.lib at FF: 352 figures compared, 15 off, worst +2.80 ps at setup s_cand_tdata[36] rise (tolerance 2 ps or 1%)

The base's views miss on the same inputs by up to 11.4 ps at SS, 7.3 ps at TT and 5.4 ps at FF. The bad input, the
SS model given as the FF one, fails on 259 of 264 figures by up to 281 ps.

Cause
-----

On these paths the ingress's ``AO32x1`` gate takes rising data on its A2 input. The layout tool's delay calculation
gives 50.31 ps for A2 rising to Y rising and 56.69 ps for the falling arc, but its path search uses about 56 ps for
the rising output, and its model writer inherits that (tools/README.rst, log excerpts). The sign-off timer and the
check's own timing run use 50.3 ps, so the models are pessimistic by the difference, more at SS where the arc is
slower.

Attempt
-------

The open timer's model writer was run on the final revision's routed DEF and SPEF at SS with the same constraints
(it takes no corner option and loaded the one corner). Its model had no early arcs, and the check found 218 of 218
figures off, the worst by -36.8 ps of setup on ``s_cand_tvalid`` falling. The layout tool's models therefore stay in
the hand-off set, and the miss stands in ``signoff/pending`` under ``check-liberty`` with these figures. The chip
team is told in doc/integration.rst, Known limits, that the models ask up to 5.9 ps too much setup there, which is
safe for the chip's timing.
