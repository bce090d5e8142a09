model/fakeregfile_128x64.sv
tests/reset_x/tb.sv
