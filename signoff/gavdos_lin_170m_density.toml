# The kit's density deck on the base's filled GDS: gavdos_lin_170m.toml, the configuration of record, with the deck
# added. make signoff runs only its drc, with its own output folder. Its global TopMetal2 rule (TM2.c) judges a
# layer that belongs to the chip, so that item stands in tb/pending under this configuration's name alone.
include = "signoff/gavdos_lin_170m.toml"
name = "gavdos_lin_170m-density"

[decks]
density = true
