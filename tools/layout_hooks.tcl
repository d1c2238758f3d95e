# laypnr buffers the nets into and over hardened blocks against crosstalk, which no limit
# of the project asks for; on the top that put two buffers on each 10 um hop between a
# near and a far slice and spent the hop's share of the slice budgets
set_signoff_parts -noise_cures 0
