# laypnr's noise cures buffer every net into or over a hardened block against crosstalk, which
# no limit of the sign-off asks for. At the top they took 10,000 buffers and overflowed global
# routing, so they are turned off. The setting is kept in the database.
set_signoff_parts -noise_cures 0
