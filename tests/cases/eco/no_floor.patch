deliberate test bug: the predictor's usable check loses the MIN_TRIP floor, so a loop under
the floor is captured and replayed. The MIN_TRIP run must fail on this copy.
--- a/rtl/tekoa_predictor.sv
+++ b/rtl/tekoa_predictor.sv
@@ -232,7 +232,7 @@
       trip = read_data[34*w+5 +: 12];
       conf = read_data[34*w+2 +: 3];
       hit = valid && tag == read_tag;
-      way_usable[w] = hit && conf >= conf_threshold && trip != 12'hfff && trip >= min_trip;
+      way_usable[w] = hit && conf >= conf_threshold && trip != 12'hfff;
       if (hit) hit_trip |= trip;
     end
   end
