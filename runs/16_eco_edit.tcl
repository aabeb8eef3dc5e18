# The ECO rehearsal's edit on a scratch copy of run 16's final database (runs/16_layout.rst): the spare buffer
# spare_g0_10_buf, 0.9 um from _49454_ in its row, is wired in ahead of pin B of _49454_ (net _14321_).
wire_spare_buffer spare_g0_10_buf _49454_ B
