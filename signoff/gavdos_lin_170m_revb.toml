# Revision B's sign-off of record: every check of the locked limits on the filled layout.
include = "signoff/gavdos_lin_170m_revb_common.toml"
name = "gavdos_lin_170m-revb"
