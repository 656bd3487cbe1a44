ha_bank synthesis time
======================

After a change to the retire and data units, synthesis of the bank no longer ended. Two runs were stopped after 13 and 17 minutes, both in the same pass of Yosys::

    3.9. Executing FSM pass (extract and optimize FSM).
    3.9.1. Executing FSM_DETECT pass (finding FSMs in design).
    3.9.2. Executing FSM_EXTRACT pass (extracting FSM from design).

A separate run of ``synth -run :fine`` at full verbosity showed the cause::

    Found FSM state register ha_bank.u_retire.last_pick.
    Found FSM state register ha_bank.u_data.last_pick.
    Extracting FSM `\u_retire.last_pick' from module `\ha_bank'.
      transition:    5'00000 33'000000000000111000011000100010010 ->    5'11111 36'1111...

Both registers are 5-bit round-robin pointers whose next value depends on 33 request bits. Yosys took each as a state machine and enumerated its transitions one input pattern at a time. Recoding such a pointer gains nothing, so the flow now gives Yosys ``-nofsm`` (``SYNTH_ARGS = -noabc -nofsm``) and no state register of the bank is recoded.

=========================  ==================  =============
synthesis                  FSM pass            Yosys time
=========================  ==================  =============
RTL before the change      on                  1 min 35 s
changed RTL                on                  stopped at 17 min
changed RTL                off (``-nofsm``)    2 min 13 s
=========================  ==================  =============

The RTL could also mark both pointers ``(* fsm_encoding = "none" *)``, which would let other tools that read it avoid the same search.
