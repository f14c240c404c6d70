# ----------------------------------------------------------------------------
# rtl.patch : ISP event where a short packet fills an OUT TRB
# ----------------------------------------------------------------------------

diff -u a/rtl/out_transfer.sv b/rtl/out_transfer.sv
--- a/rtl/out_transfer.sv
+++ b/rtl/out_transfer.sv
@@ -135,7 +135,7 @@
   assign packet_empty = packet_left == 11'd0;
   assign trb_finished = trb_empty && chain;
   assign td_filled    = trb_empty && !chain;
-  assign short_event  = ioc || (isp && !trb_empty);
+  assign short_event  = ioc || (isp && (!trb_empty || packet_short));
   assign rx_accept    = rx_pkt_valid && rx_pkt_ready;
 
   assign take_skip    = step_ok && !trb_loaded && trb_valid && skipping;
