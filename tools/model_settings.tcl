# timing-model settings of the hand-off views
# the layout tool times the inputs of a gate that share one net as switching together, and OpenSTA, which the
# chip level and sign-off use, one by one. Written that way, a model's hold arcs at 13 inputs of the base were
# up to 11 ps larger than flat timing of the same views, so the models are written with OpenSTA's rule
set_joint_inputs 0
