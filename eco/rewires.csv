# Frozen cell inputs that the change ties to a constant: instance, pin, level.
# The sequencer's decoder_last_pass register loads 1 at every decoder start,
# so that the decoder counts the unsatisfied checks of every pass. Its next
# state is o21ai(A1 = not decoder start, A2 = not last pass, B1); with A2 at
# 0 it becomes decoder start or the held value.
_72049_,A2,0
