Release 1.6 RTL patches
=======================

Release 1.6 is release 1.5's RTL on a narrower outline, with the mends of this
folder. ``make compact-source`` applies them in name order to release 1.5's
patched copy (``patch -p1 -F0`` in the copy's ``rtl`` folder,
``eco/lowpower/apply.sh``). Release 1.7's copy is made from release 1.6's, so
it carries them too. Release 1.6's first layout (run 75) had no patch here: no
report of the compact layout showed a path that the floorplan could not fix
("Eidsvoll-RECON specification", section Release 1.6 compact derivative).

=============================  ==========================================================================
Patch                          Reason
=============================  ==========================================================================
1_entropy_flush.patch          "Eidsvoll-RECON interface", section Resets, soft reset, item 4: the
                               pipeline reset empties the entropy port's buffer (``recon_port_rx``
                               input ``flush``, ``rst_pipe`` at ``u_port_ent``), so no beat taken
                               before it is parsed after it.
2_discard_without_mb.patch     Section Errors, items 4 and 5: a malformed beat where no MB is held
                               (frame beat 0 expected, or in a frame message) leads ``recon_ingress``
                               to state ``DROP``, which discards beats but is not busy, so the MBs
                               of the frame before drain; ``STATUS.busy`` stays 1 until the soft
                               reset (``recon_seq`` adds ``error_malformed_q``).
3_check_restart.patch          ``recon_rec``'s checks ``ls_read_latency`` and ``intra4_turnaround``
                               look three edges back; a counter cleared by each reset holds them off
                               until the fourth edge after it. It drives nothing else.
4_fabric_reset_comment.patch   Comment only: ``hresetn`` rises synchronously to ``hclk`` (section
                               Resets), and ``flow/recon.hresetn.sdc`` times it into the bus state
                               flops for setup and hold.
5_read_word_checks.patch       Checks ``read_word_held`` and ``read_ack_fresh`` in ``recon_ahb``: the
                               core's read word holds from one acknowledge to the next, a core reset
                               included, and no acknowledge rises while the fabric side still sees
                               the one before.
6_read_word_hold.patch         Section Resets, ``rst_n``, item 3: ``read_data_q`` takes no reset and
                               loads only when a request is answered; after a core reset the core
                               answers only a request that rises once its reset indication has
                               ended (``read_armed_q``).
7_check_restart_holds.patch    ``res_hold`` (``recon_itx``), ``beat_held`` (``recon_egress``) and
                               ``a_pred_stable`` (``recon_mc``) look one edge back; each attempt now
                               starts only at an edge where the reset is low, since the unit's clock
                               can stop after the last edge of a soft reset.
=============================  ==========================================================================

The eight faults of ``eco/compact/faults`` (release 1.5's, locked) apply to the
patched copy with no fuzz, and ``make check-compact-faults`` holds them equal to
their generator.
