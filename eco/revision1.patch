--- a/rtl/exseq_config_sync.v
+++ b/rtl/exseq_config_sync.v
@@ -411,7 +411,7 @@
                 frame_count <= frame_number;
             if (count_dropped_row)
                 dropped_rows <= dropped_rows + 16'd1;
-            if (count_blanked_word)
+            if (count_blanked_word && blanked_words != 16'hFFFF)
                 blanked_words <= blanked_words + 16'd1;
             if (frame_late)
                 late_commits <= late_commits + 16'd1;
--- a/model/exseq_model.py
+++ b/model/exseq_model.py
@@ -199,7 +199,7 @@
                 data = (lower & ~select) | (upper & select)
                 if self.bad[first] or (select and self.bad[first + 1]):
                     data = 0
-                    self.blanked_words = (self.blanked_words + 1) & 0xFFFF
+                    self.blanked_words = min(self.blanked_words + 1, 0xFFFF)
                 elif reached:
                     data = 0
                 data &= self.enables[ROW_WORDS * block + k]
