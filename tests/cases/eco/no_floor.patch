deliberate test bug: the predictor's usable check loses the MIN_TRIP floor, so a loop under
the floor is captured and replayed. Applied with patch -p1 to a copy of rtl/ in the build folder
(make -C tests min-trip-fails), where the registers run, which holds the MIN_TRIP checks, must fail.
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
