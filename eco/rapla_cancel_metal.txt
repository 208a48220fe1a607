# ----------------------------------------------------------------------------
# rapla_cancel_metal.txt: the cancel change made from spare cells of the base
# ----------------------------------------------------------------------------
# The change of rapla_cancel.patch, written against the nets of the base
# revision's final database (release 1.0), for the ECO revision made in
# metal and via masks only (make eco-metal-layout).
#
#   flop SPARE REGISTER D=NET          the spare scan flop SPARE serves as
#                                      the register REGISTER (its RTL name
#                                      with the synthesis suffix) and keeps
#                                      its instance name; its D pin leaves
#                                      the tie net for NET
#   gate ROLE TYPE PIN=NET ...         one spare gate of TYPE (nand2, nor2,
#                                      inv, aoi22 or buf) whose inputs leave
#                                      their tie net for the nets named; its
#                                      output drives the new net eco_ROLE
#   reconnect INSTANCE PIN NET         a base gate's input pin moves to NET
#
# NET is a net of the base database or eco_ROLE of a gate above. Gates are
# given spares in the order written, each the free spare of its type
# nearest to the cells it connects, so the emit condition, which enters the
# one-cycle loop of the held-record compare, comes first.
#
# Base nets used (the flops' outputs are inverted, QN):
#   _051654_                          push of the output queue, held_close |
#                                     token_emit (AO32 _098595_); it feeds
#                                     only the two count next-state cones
#   _051580_  _012664_                held_valid and its inverse
#   u_sort_path.u_cancel.held_op      held_op
#   _055182_                          ~step (INV _104121_)
#   _051652_                          the held and next keys differ (OR3 of
#                                     the key compare, _098593_)
#   _008821_                          ~next_op (QN of u_input.data[0])
#   spare_86_sdfh_scan                ~held_first_insert (QN of the spare
#                                     flop, which also feeds the scan chain)

flop spare_86_sdfh u_sort_path.u_cancel.held_first_insert$_DFFE_PP_ D=eco_first_next

# held_emit: a closed record leaves unless the group began with an insert
# and ends with a delete. push & ~(held_valid & held_first_insert & ~held_op)
gate push_n      inv   A=_051654_
gate insert_only nor2  A=spare_86_sdfh_scan B=u_sort_path.u_cancel.held_op
gate push_kept   aoi22 A1=eco_push_n A2=eco_push_n B1=_051580_ B2=eco_insert_only
reconnect _098597_ A  eco_push_kept
reconnect _104114_ A2 eco_push_kept

# held_start = step & ~(held_valid & same_key); held_first_insert takes
# next_op when it is high
gate same_held   nor2  A=_012664_ B=_051652_
gate start       nor2  A=_055182_ B=eco_same_held
gate start_n     inv   A=eco_start
gate first_next  aoi22 A1=eco_start A2=_008821_ B1=eco_start_n B2=spare_86_sdfh_scan
