# The kit's density deck on revision B's filled GDS: gavdos_lin_170m_revb.toml, the configuration of record, with
# the deck added. That file's name is set beside its include, so this one includes the same common part under a name
# of its own. make signoff runs only its drc, with its own output folder. Its global TopMetal2 rule (TM2.c) judges a
# layer that belongs to the chip, so that item stands in tb/pending under this configuration's name alone.
include = "signoff/gavdos_lin_170m_revb_common.toml"
name = "gavdos_lin_170m-revb-density"

[decks]
density = true
