# The ECO rehearsal's edit on a scratch copy of run 12's final database (runs/12_layout.rst): the spare buffer
# spare_g0_10_buf is wired in ahead of pin B of _49454_, whose net _14321_ had +322 ps of setup and +103 ps of
# hold slack in the final layout.
wire_spare_buffer spare_g0_10_buf _49454_ B
