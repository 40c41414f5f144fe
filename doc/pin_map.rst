..
   ==========================================================================
   pin_map.rst  top-level pin map, generated
   ==========================================================================

..
   Written by scripts/pin_map.py (make pin-map) from the LEF abstract
   of bressay_ste (build/bressay_ste/views/bressay_ste.lef) and its clocks from
   constraints/bressay_ste.func.sdc. It is not edited by hand.

The clock and reset ports are listed below. They lie on the south edge.

.. table:: Clocks and resets

   =========  ===  =====  =======  =====  =============  =====
   Port       Dir  Width  Clock    Edge   Position (um)  Layer
   =========  ===  =====  =======  =====  =============  =====
   ctl_clk    in   1      ctl_clk  south  x 22.380       M5
   rst_n      in   1      clk      south  x 22.572       M5
   ctl_rst_n  in   1      ctl_clk  south  x 22.764       M5
   clk        in   1      clk      south  x 212.892      M5
   =========  ===  =====  =======  =====  =============  =====

The ports of ingress pipelines 0 to 3 are listed below. They lie on the west edge.

.. table:: Ingress pipelines 0 to 3

   =========  ===  =====  =====  ====  ====================  =====
   Port       Dir  Width  Clock  Edge  Position (um)         Layer
   =========  ===  =====  =====  ====  ====================  =====
   ing_rsp_0  out  68     clk    west  y 179.792 to 184.080  M6
   ing_req_0  in   56     clk    west  y 178.812 to 184.092  M4
   ing_rsp_1  out  68     clk    west  y 173.840 to 178.128  M6
   ing_req_1  in   56     clk    west  y 172.812 to 178.092  M4
   ing_rsp_2  out  68     clk    west  y 167.824 to 172.112  M6
   ing_req_2  in   56     clk    west  y 166.812 to 172.092  M4
   ing_rsp_3  out  68     clk    west  y 161.808 to 166.096  M6
   ing_req_3  in   56     clk    west  y 160.812 to 166.092  M4
   =========  ===  =====  =====  ====  ====================  =====

The ports of egress pipelines 4 to 7 are listed below. They lie on the east edge.

.. table:: Egress pipelines 4 to 7

   =========  ===  =====  =====  ====  ====================  =====
   Port       Dir  Width  Clock  Edge  Position (um)         Layer
   =========  ===  =====  =====  ====  ====================  =====
   egr_rsp_0  out  68     clk    east  y 179.792 to 184.080  M6
   egr_req_0  in   56     clk    east  y 178.812 to 184.092  M4
   egr_rsp_1  out  68     clk    east  y 173.840 to 178.128  M6
   egr_req_1  in   56     clk    east  y 172.812 to 178.092  M4
   egr_rsp_2  out  68     clk    east  y 167.824 to 172.112  M6
   egr_req_2  in   56     clk    east  y 166.812 to 172.092  M4
   egr_rsp_3  out  68     clk    east  y 161.808 to 166.096  M6
   egr_req_3  in   56     clk    east  y 160.812 to 166.092  M4
   =========  ===  =====  =====  ====  ====================  =====

The slot and version ports are listed below. They lie on the west edge.

.. table:: Slot and version

   ==============  ===  =====  =====  ====  =============  =====
   Port            Dir  Width  Clock  Edge  Position (um)  Layer
   ==============  ===  =====  =====  ====  =============  =====
   idle_slot       in   1      clk    west  y 158.076      M4
   active_version  out  1      clk    west  y 157.692      M4
   ==============  ===  =====  =====  ====  =============  =====

The ports of the AXI4-Lite control port are listed below. They lie on the south edge.

.. table:: Control port

   =============  ===  =====  =======  =====  ==================  =====
   Port           Dir  Width  Clock    Edge   Position (um)       Layer
   =============  ===  =====  =======  =====  ==================  =====
   s_axi_araddr   in   12     ctl_clk  south  x 2.028 to 4.140    M5
   s_axi_arready  out  1      ctl_clk  south  x 4.332             M5
   s_axi_arvalid  in   1      ctl_clk  south  x 4.524             M5
   s_axi_awaddr   in   12     ctl_clk  south  x 4.716 to 6.828    M5
   s_axi_awready  out  1      ctl_clk  south  x 7.020             M5
   s_axi_awvalid  in   1      ctl_clk  south  x 7.212             M5
   s_axi_bready   in   1      ctl_clk  south  x 7.404             M5
   s_axi_bresp    out  2      ctl_clk  south  x 7.596 to 7.788    M5
   s_axi_bvalid   out  1      ctl_clk  south  x 7.980             M5
   s_axi_rdata    out  32     ctl_clk  south  x 8.172 to 14.124   M5
   s_axi_rready   in   1      ctl_clk  south  x 14.316            M5
   s_axi_rresp    out  2      ctl_clk  south  x 14.508 to 14.700  M5
   s_axi_rvalid   out  1      ctl_clk  south  x 14.892            M5
   s_axi_wdata    in   32     ctl_clk  south  x 15.084 to 21.036  M5
   s_axi_wready   out  1      ctl_clk  south  x 21.228            M5
   s_axi_wstrb    in   4      ctl_clk  south  x 21.420 to 21.996  M5
   s_axi_wvalid   in   1      ctl_clk  south  x 22.188            M5
   =============  ===  =====  =======  =====  ==================  =====

The scan ports are listed below. They lie on the south edge.

.. table:: Scan

   ========  ===  =====  =====  =====  ==================  =====
   Port      Dir  Width  Clock  Edge   Position (um)       Layer
   ========  ===  =====  =====  =====  ==================  =====
   scan_en   in   1      clk    south  x 22.956            M5
   scan_in   in   12     clk    south  x 23.148 to 27.372  M5
   scan_out  out  12     clk    south  x 23.340 to 27.564  M5
   ========  ===  =====  =====  =====  ==================  =====
