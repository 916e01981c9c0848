release_13: make signoff stopped in synthesis
=============================================

``make signoff`` of a fresh clone of ``6a2f805`` stopped in the bank's
synthesis within its first minute, with status 2::

   ERROR: TCL interpreter returned an error: can't read "buffer_cell": no such variable
   make: *** [Makefile:57: build/cgn_bank/1_synth.v] Error 1

The commit's edit of the hold repair in the library settings had replaced
everything from the hold section to the end of the file, which cut the tie,
buffer, tap and site names. ``9ad37c1`` put them back, and the trial
``top_hold_2`` of the same commit stopped the same way and was started
again. Nothing else was built. The next run, ``release_14``, is of
``6de15d1``.
