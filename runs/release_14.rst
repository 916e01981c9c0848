release_14: make signoff stopped by hand
========================================

``make signoff`` of a fresh clone of ``6de15d1`` was stopped by hand during
the top's detailed routing. Its bank had come out as in ``bank_hold_3``
(the same stage figures, 627 hold cells after routing), but the trial
``top_hold_2`` of the same commit, ahead of it, had ended 5.1 ps short of
setup at SS on the ``lite_clk`` read data gate's enable after the repair
after routing. The run's top was expected to meet the same path with the same
flow, so it was stopped and the repair's gate delay was changed
(``2200890``). The next run, ``release_15``, is of that commit.
