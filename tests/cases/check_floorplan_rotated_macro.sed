# Turn macro 2 of buffer 1 by 180 degrees, so that its pins face east
/g_buffer\\\[1\\\]\.g_macro\\\[2\\\]\.u_sram\.u_macro fakeram_256x128/s/ N ;$/ S ;/
