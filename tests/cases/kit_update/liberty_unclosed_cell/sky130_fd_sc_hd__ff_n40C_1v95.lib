/* Bad input for tests/kit_update_fail.sh: the last cell, a banned one, is never closed */
library ("sky130_fd_sc_hd__ff_n40C_1v95") {
    cell ("sky130_fd_sc_hd__buf_2") {
        area : 3.7536;
    }
    cell ("sky130_fd_sc_hd__clkbuf_1") {
        area : 3.7536;
    }
    cell ("sky130_fd_sc_hd__clkbuf_2") {
        area : 3.7536;
    }
    cell ("sky130_fd_sc_hd__clkdlybuf4s15_1") {
        area : 3.7536;
    }
    cell ("sky130_fd_sc_hd__lpflow_clkbufkapwr_1") {
        area : 3.7536;
    }
    cell ("sky130_fd_sc_hd__clkinv_1") {
        area : 3.7536;
    }
    cell ("sky130_fd_sc_hd__clkinv_2") {
        area : 3.7536;
    }
    cell ("sky130_fd_sc_hd__lpflow_clkinvkapwr_1") {
        area : 3.7536;
    }
    cell ("sky130_fd_sc_hd__dlclkp_1") {
        area : 3.7536;
    }
    cell ("sky130_fd_sc_hd__sdlclkp_1") {
        area : 3.7536;
    }
    cell ("sky130_fd_sc_hd__sdlclkp_2") {
        area : 3.7536;
    }
    cell ("sky130_fd_sc_hd__a2bb2o_1") {
        area : 3.7536;
    }
    cell ("sky130_fd_sc_hd__a2bb2oi_1") {
        area : 3.7536;
    }
    cell ("sky130_fd_sc_hd__o2bb2a_1") {
        area : 3.7536;
    }
    cell ("sky130_fd_sc_hd__o2bb2ai_1") {
        area : 3.7536;
    }
    cell ("sky130_fd_sc_hd__mux4_1") {
        area : 3.7536;
    }
    cell ("sky130_fd_sc_hd__o2bb2ai_2") {
        area : 8.7584;
