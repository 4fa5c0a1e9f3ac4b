# Feed points for sign-off's drop analysis, written by flow/rru_top/bumps.tcl at the floorplan.
[power]
sources.VDD = [["M9", 37.071, 17.770], ["M9", 37.071, 23.770], ["M9", 37.071, 29.770], ["M9", 37.071, 127.770], ["M9", 37.071, 133.770], ["M9", 37.071, 139.770], ["M9", 37.071, 237.770], ["M9", 37.071, 243.770], ["M9", 37.071, 249.770], ["M9", 37.071, 347.770], ["M9", 37.071, 353.770], ["M9", 37.071, 359.770], ["M9", 92.071, 72.770], ["M9", 92.071, 78.770], ["M9", 92.071, 84.770], ["M9", 92.071, 182.770], ["M9", 92.071, 188.770], ["M9", 92.071, 194.770], ["M9", 92.071, 292.770], ["M9", 92.071, 298.770], ["M9", 92.071, 304.770], ["M9", 147.071, 17.770], ["M9", 147.071, 23.770], ["M9", 147.071, 29.770], ["M9", 147.071, 127.770], ["M9", 147.071, 133.770], ["M9", 147.071, 139.770], ["M9", 147.071, 237.770], ["M9", 147.071, 243.770], ["M9", 147.071, 249.770], ["M9", 147.071, 347.770], ["M9", 147.071, 353.770], ["M9", 147.071, 359.770], ["M9", 202.071, 72.770], ["M9", 202.071, 78.770], ["M9", 202.071, 84.770], ["M9", 202.071, 182.770], ["M9", 202.071, 188.770], ["M9", 202.071, 194.770], ["M9", 202.071, 292.770], ["M9", 202.071, 298.770], ["M9", 202.071, 304.770], ["M9", 257.071, 17.770], ["M9", 257.071, 23.770], ["M9", 257.071, 29.770], ["M9", 257.071, 127.770], ["M9", 257.071, 133.770], ["M9", 257.071, 139.770], ["M9", 257.071, 237.770], ["M9", 257.071, 243.770], ["M9", 257.071, 249.770], ["M9", 257.071, 347.770], ["M9", 257.071, 353.770], ["M9", 257.071, 359.770], ["M9", 312.071, 72.770], ["M9", 312.071, 78.770], ["M9", 312.071, 84.770], ["M9", 312.071, 182.770], ["M9", 312.071, 188.770], ["M9", 312.071, 194.770], ["M9", 312.071, 292.770], ["M9", 312.071, 298.770], ["M9", 312.071, 304.770], ["M9", 367.071, 17.770], ["M9", 367.071, 23.770], ["M9", 367.071, 29.770], ["M9", 367.071, 127.770], ["M9", 367.071, 133.770], ["M9", 367.071, 139.770], ["M9", 367.071, 237.770], ["M9", 367.071, 243.770], ["M9", 367.071, 249.770], ["M9", 367.071, 347.770], ["M9", 367.071, 353.770], ["M9", 367.071, 359.770], ["M9", 422.071, 72.770], ["M9", 422.071, 78.770], ["M9", 422.071, 84.770], ["M9", 422.071, 182.770], ["M9", 422.071, 188.770], ["M9", 422.071, 194.770], ["M9", 422.071, 292.770], ["M9", 422.071, 298.770], ["M9", 422.071, 304.770]]
sources.VSS = [["M9", 43.946, 72.770], ["M9", 43.946, 78.770], ["M9", 43.946, 84.770], ["M9", 43.946, 182.770], ["M9", 43.946, 188.770], ["M9", 43.946, 194.770], ["M9", 43.946, 292.770], ["M9", 43.946, 298.770], ["M9", 43.946, 304.770], ["M9", 98.946, 17.770], ["M9", 98.946, 23.770], ["M9", 98.946, 29.770], ["M9", 98.946, 127.770], ["M9", 98.946, 133.770], ["M9", 98.946, 139.770], ["M9", 98.946, 237.770], ["M9", 98.946, 243.770], ["M9", 98.946, 249.770], ["M9", 98.946, 347.770], ["M9", 98.946, 353.770], ["M9", 98.946, 359.770], ["M9", 153.946, 72.770], ["M9", 153.946, 78.770], ["M9", 153.946, 84.770], ["M9", 153.946, 182.770], ["M9", 153.946, 188.770], ["M9", 153.946, 194.770], ["M9", 153.946, 292.770], ["M9", 153.946, 298.770], ["M9", 153.946, 304.770], ["M9", 208.946, 17.770], ["M9", 208.946, 23.770], ["M9", 208.946, 29.770], ["M9", 208.946, 127.770], ["M9", 208.946, 133.770], ["M9", 208.946, 139.770], ["M9", 208.946, 237.770], ["M9", 208.946, 243.770], ["M9", 208.946, 249.770], ["M9", 208.946, 347.770], ["M9", 208.946, 353.770], ["M9", 208.946, 359.770], ["M9", 263.946, 72.770], ["M9", 263.946, 78.770], ["M9", 263.946, 84.770], ["M9", 263.946, 182.770], ["M9", 263.946, 188.770], ["M9", 263.946, 194.770], ["M9", 263.946, 292.770], ["M9", 263.946, 298.770], ["M9", 263.946, 304.770], ["M9", 318.946, 17.770], ["M9", 318.946, 23.770], ["M9", 318.946, 29.770], ["M9", 318.946, 127.770], ["M9", 318.946, 133.770], ["M9", 318.946, 139.770], ["M9", 318.946, 237.770], ["M9", 318.946, 243.770], ["M9", 318.946, 249.770], ["M9", 318.946, 347.770], ["M9", 318.946, 353.770], ["M9", 318.946, 359.770], ["M9", 373.946, 72.770], ["M9", 373.946, 78.770], ["M9", 373.946, 84.770], ["M9", 373.946, 182.770], ["M9", 373.946, 188.770], ["M9", 373.946, 194.770], ["M9", 373.946, 292.770], ["M9", 373.946, 298.770], ["M9", 373.946, 304.770], ["M9", 428.946, 17.770], ["M9", 428.946, 23.770], ["M9", 428.946, 29.770], ["M9", 428.946, 127.770], ["M9", 428.946, 133.770], ["M9", 428.946, 139.770], ["M9", 428.946, 237.770], ["M9", 428.946, 243.770], ["M9", 428.946, 249.770], ["M9", 428.946, 347.770], ["M9", 428.946, 353.770], ["M9", 428.946, 359.770]]
