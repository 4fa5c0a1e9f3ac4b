# Feed points for sign-off's drop analysis, written by flow/rru_top/bumps.tcl at the floorplan.
[power]
sources.VDD = [["M9", 45.664, 16.770], ["M9", 45.664, 18.770], ["M9", 45.664, 20.770], ["M9", 45.664, 22.770], ["M9", 45.664, 24.770], ["M9", 45.664, 26.770], ["M9", 45.664, 28.770], ["M9", 45.664, 30.770], ["M9", 38.789, 16.770], ["M9", 38.789, 18.770], ["M9", 38.789, 20.770], ["M9", 38.789, 22.770], ["M9", 38.789, 24.770], ["M9", 38.789, 26.770], ["M9", 38.789, 28.770], ["M9", 38.789, 30.770], ["M9", 45.664, 126.770], ["M9", 45.664, 128.770], ["M9", 45.664, 130.770], ["M9", 45.664, 132.770], ["M9", 45.664, 134.770], ["M9", 45.664, 136.770], ["M9", 45.664, 138.770], ["M9", 45.664, 140.770], ["M9", 38.789, 126.770], ["M9", 38.789, 128.770], ["M9", 38.789, 130.770], ["M9", 38.789, 132.770], ["M9", 38.789, 134.770], ["M9", 38.789, 136.770], ["M9", 38.789, 138.770], ["M9", 38.789, 140.770], ["M9", 45.664, 236.770], ["M9", 45.664, 238.770], ["M9", 45.664, 240.770], ["M9", 45.664, 242.770], ["M9", 45.664, 244.770], ["M9", 45.664, 246.770], ["M9", 45.664, 248.770], ["M9", 45.664, 250.770], ["M9", 38.789, 236.770], ["M9", 38.789, 238.770], ["M9", 38.789, 240.770], ["M9", 38.789, 242.770], ["M9", 38.789, 244.770], ["M9", 38.789, 246.770], ["M9", 38.789, 248.770], ["M9", 38.789, 250.770], ["M9", 45.664, 346.770], ["M9", 45.664, 348.770], ["M9", 45.664, 350.770], ["M9", 45.664, 352.770], ["M9", 45.664, 354.770], ["M9", 45.664, 356.770], ["M9", 45.664, 358.770], ["M9", 45.664, 360.770], ["M9", 38.789, 346.770], ["M9", 38.789, 348.770], ["M9", 38.789, 350.770], ["M9", 38.789, 352.770], ["M9", 38.789, 354.770], ["M9", 38.789, 356.770], ["M9", 38.789, 358.770], ["M9", 38.789, 360.770], ["M9", 100.664, 71.770], ["M9", 100.664, 73.770], ["M9", 100.664, 75.770], ["M9", 100.664, 77.770], ["M9", 100.664, 79.770], ["M9", 100.664, 81.770], ["M9", 100.664, 83.770], ["M9", 100.664, 85.770], ["M9", 93.789, 71.770], ["M9", 93.789, 73.770], ["M9", 93.789, 75.770], ["M9", 93.789, 77.770], ["M9", 93.789, 79.770], ["M9", 93.789, 81.770], ["M9", 93.789, 83.770], ["M9", 93.789, 85.770], ["M9", 100.664, 181.770], ["M9", 100.664, 183.770], ["M9", 100.664, 185.770], ["M9", 100.664, 187.770], ["M9", 100.664, 189.770], ["M9", 100.664, 191.770], ["M9", 100.664, 193.770], ["M9", 100.664, 195.770], ["M9", 93.789, 181.770], ["M9", 93.789, 183.770], ["M9", 93.789, 185.770], ["M9", 93.789, 187.770], ["M9", 93.789, 189.770], ["M9", 93.789, 191.770], ["M9", 93.789, 193.770], ["M9", 93.789, 195.770], ["M9", 100.664, 291.770], ["M9", 100.664, 293.770], ["M9", 100.664, 295.770], ["M9", 100.664, 297.770], ["M9", 100.664, 299.770], ["M9", 100.664, 301.770], ["M9", 100.664, 303.770], ["M9", 100.664, 305.770], ["M9", 93.789, 291.770], ["M9", 93.789, 293.770], ["M9", 93.789, 295.770], ["M9", 93.789, 297.770], ["M9", 93.789, 299.770], ["M9", 93.789, 301.770], ["M9", 93.789, 303.770], ["M9", 93.789, 305.770], ["M9", 155.664, 16.770], ["M9", 155.664, 18.770], ["M9", 155.664, 20.770], ["M9", 155.664, 22.770], ["M9", 155.664, 24.770], ["M9", 155.664, 26.770], ["M9", 155.664, 28.770], ["M9", 155.664, 30.770], ["M9", 148.789, 16.770], ["M9", 148.789, 18.770], ["M9", 148.789, 20.770], ["M9", 148.789, 22.770], ["M9", 148.789, 24.770], ["M9", 148.789, 26.770], ["M9", 148.789, 28.770], ["M9", 148.789, 30.770], ["M9", 155.664, 126.770], ["M9", 155.664, 128.770], ["M9", 155.664, 130.770], ["M9", 155.664, 132.770], ["M9", 155.664, 134.770], ["M9", 155.664, 136.770], ["M9", 155.664, 138.770], ["M9", 155.664, 140.770], ["M9", 148.789, 126.770], ["M9", 148.789, 128.770], ["M9", 148.789, 130.770], ["M9", 148.789, 132.770], ["M9", 148.789, 134.770], ["M9", 148.789, 136.770], ["M9", 148.789, 138.770], ["M9", 148.789, 140.770], ["M9", 155.664, 236.770], ["M9", 155.664, 238.770], ["M9", 155.664, 240.770], ["M9", 155.664, 242.770], ["M9", 155.664, 244.770], ["M9", 155.664, 246.770], ["M9", 155.664, 248.770], ["M9", 155.664, 250.770], ["M9", 148.789, 236.770], ["M9", 148.789, 238.770], ["M9", 148.789, 240.770], ["M9", 148.789, 242.770], ["M9", 148.789, 244.770], ["M9", 148.789, 246.770], ["M9", 148.789, 248.770], ["M9", 148.789, 250.770], ["M9", 155.664, 346.770], ["M9", 155.664, 348.770], ["M9", 155.664, 350.770], ["M9", 155.664, 352.770], ["M9", 155.664, 354.770], ["M9", 155.664, 356.770], ["M9", 155.664, 358.770], ["M9", 155.664, 360.770], ["M9", 148.789, 346.770], ["M9", 148.789, 348.770], ["M9", 148.789, 350.770], ["M9", 148.789, 352.770], ["M9", 148.789, 354.770], ["M9", 148.789, 356.770], ["M9", 148.789, 358.770], ["M9", 148.789, 360.770], ["M9", 210.664, 71.770], ["M9", 210.664, 73.770], ["M9", 210.664, 75.770], ["M9", 210.664, 77.770], ["M9", 210.664, 79.770], ["M9", 210.664, 81.770], ["M9", 210.664, 83.770], ["M9", 210.664, 85.770], ["M9", 203.789, 71.770], ["M9", 203.789, 73.770], ["M9", 203.789, 75.770], ["M9", 203.789, 77.770], ["M9", 203.789, 79.770], ["M9", 203.789, 81.770], ["M9", 203.789, 83.770], ["M9", 203.789, 85.770], ["M9", 210.664, 181.770], ["M9", 210.664, 183.770], ["M9", 210.664, 185.770], ["M9", 210.664, 187.770], ["M9", 210.664, 189.770], ["M9", 210.664, 191.770], ["M9", 210.664, 193.770], ["M9", 210.664, 195.770], ["M9", 203.789, 181.770], ["M9", 203.789, 183.770], ["M9", 203.789, 185.770], ["M9", 203.789, 187.770], ["M9", 203.789, 189.770], ["M9", 203.789, 191.770], ["M9", 203.789, 193.770], ["M9", 203.789, 195.770], ["M9", 210.664, 291.770], ["M9", 210.664, 293.770], ["M9", 210.664, 295.770], ["M9", 210.664, 297.770], ["M9", 210.664, 299.770], ["M9", 210.664, 301.770], ["M9", 210.664, 303.770], ["M9", 210.664, 305.770], ["M9", 203.789, 291.770], ["M9", 203.789, 293.770], ["M9", 203.789, 295.770], ["M9", 203.789, 297.770], ["M9", 203.789, 299.770], ["M9", 203.789, 301.770], ["M9", 203.789, 303.770], ["M9", 203.789, 305.770], ["M9", 265.664, 16.770], ["M9", 265.664, 18.770], ["M9", 265.664, 20.770], ["M9", 265.664, 22.770], ["M9", 265.664, 24.770], ["M9", 265.664, 26.770], ["M9", 265.664, 28.770], ["M9", 265.664, 30.770], ["M9", 258.789, 16.770], ["M9", 258.789, 18.770], ["M9", 258.789, 20.770], ["M9", 258.789, 22.770], ["M9", 258.789, 24.770], ["M9", 258.789, 26.770], ["M9", 258.789, 28.770], ["M9", 258.789, 30.770], ["M9", 265.664, 126.770], ["M9", 265.664, 128.770], ["M9", 265.664, 130.770], ["M9", 265.664, 132.770], ["M9", 265.664, 134.770], ["M9", 265.664, 136.770], ["M9", 265.664, 138.770], ["M9", 265.664, 140.770], ["M9", 258.789, 126.770], ["M9", 258.789, 128.770], ["M9", 258.789, 130.770], ["M9", 258.789, 132.770], ["M9", 258.789, 134.770], ["M9", 258.789, 136.770], ["M9", 258.789, 138.770], ["M9", 258.789, 140.770], ["M9", 265.664, 236.770], ["M9", 265.664, 238.770], ["M9", 265.664, 240.770], ["M9", 265.664, 242.770], ["M9", 265.664, 244.770], ["M9", 265.664, 246.770], ["M9", 265.664, 248.770], ["M9", 265.664, 250.770], ["M9", 258.789, 236.770], ["M9", 258.789, 238.770], ["M9", 258.789, 240.770], ["M9", 258.789, 242.770], ["M9", 258.789, 244.770], ["M9", 258.789, 246.770], ["M9", 258.789, 248.770], ["M9", 258.789, 250.770], ["M9", 265.664, 346.770], ["M9", 265.664, 348.770], ["M9", 265.664, 350.770], ["M9", 265.664, 352.770], ["M9", 265.664, 354.770], ["M9", 265.664, 356.770], ["M9", 265.664, 358.770], ["M9", 265.664, 360.770], ["M9", 258.789, 346.770], ["M9", 258.789, 348.770], ["M9", 258.789, 350.770], ["M9", 258.789, 352.770], ["M9", 258.789, 354.770], ["M9", 258.789, 356.770], ["M9", 258.789, 358.770], ["M9", 258.789, 360.770], ["M9", 320.664, 71.770], ["M9", 320.664, 73.770], ["M9", 320.664, 75.770], ["M9", 320.664, 77.770], ["M9", 320.664, 79.770], ["M9", 320.664, 81.770], ["M9", 320.664, 83.770], ["M9", 320.664, 85.770], ["M9", 313.789, 71.770], ["M9", 313.789, 73.770], ["M9", 313.789, 75.770], ["M9", 313.789, 77.770], ["M9", 313.789, 79.770], ["M9", 313.789, 81.770], ["M9", 313.789, 83.770], ["M9", 313.789, 85.770], ["M9", 320.664, 181.770], ["M9", 320.664, 183.770], ["M9", 320.664, 185.770], ["M9", 320.664, 187.770], ["M9", 320.664, 189.770], ["M9", 320.664, 191.770], ["M9", 320.664, 193.770], ["M9", 320.664, 195.770], ["M9", 313.789, 181.770], ["M9", 313.789, 183.770], ["M9", 313.789, 185.770], ["M9", 313.789, 187.770], ["M9", 313.789, 189.770], ["M9", 313.789, 191.770], ["M9", 313.789, 193.770], ["M9", 313.789, 195.770], ["M9", 320.664, 291.770], ["M9", 320.664, 293.770], ["M9", 320.664, 295.770], ["M9", 320.664, 297.770], ["M9", 320.664, 299.770], ["M9", 320.664, 301.770], ["M9", 320.664, 303.770], ["M9", 320.664, 305.770], ["M9", 313.789, 291.770], ["M9", 313.789, 293.770], ["M9", 313.789, 295.770], ["M9", 313.789, 297.770], ["M9", 313.789, 299.770], ["M9", 313.789, 301.770], ["M9", 313.789, 303.770], ["M9", 313.789, 305.770], ["M9", 375.664, 16.770], ["M9", 375.664, 18.770], ["M9", 375.664, 20.770], ["M9", 375.664, 22.770], ["M9", 375.664, 24.770], ["M9", 375.664, 26.770], ["M9", 375.664, 28.770], ["M9", 375.664, 30.770], ["M9", 368.789, 16.770], ["M9", 368.789, 18.770], ["M9", 368.789, 20.770], ["M9", 368.789, 22.770], ["M9", 368.789, 24.770], ["M9", 368.789, 26.770], ["M9", 368.789, 28.770], ["M9", 368.789, 30.770], ["M9", 375.664, 126.770], ["M9", 375.664, 128.770], ["M9", 375.664, 130.770], ["M9", 375.664, 132.770], ["M9", 375.664, 134.770], ["M9", 375.664, 136.770], ["M9", 375.664, 138.770], ["M9", 375.664, 140.770], ["M9", 368.789, 126.770], ["M9", 368.789, 128.770], ["M9", 368.789, 130.770], ["M9", 368.789, 132.770], ["M9", 368.789, 134.770], ["M9", 368.789, 136.770], ["M9", 368.789, 138.770], ["M9", 368.789, 140.770], ["M9", 375.664, 236.770], ["M9", 375.664, 238.770], ["M9", 375.664, 240.770], ["M9", 375.664, 242.770], ["M9", 375.664, 244.770], ["M9", 375.664, 246.770], ["M9", 375.664, 248.770], ["M9", 375.664, 250.770], ["M9", 368.789, 236.770], ["M9", 368.789, 238.770], ["M9", 368.789, 240.770], ["M9", 368.789, 242.770], ["M9", 368.789, 244.770], ["M9", 368.789, 246.770], ["M9", 368.789, 248.770], ["M9", 368.789, 250.770], ["M9", 375.664, 346.770], ["M9", 375.664, 348.770], ["M9", 375.664, 350.770], ["M9", 375.664, 352.770], ["M9", 375.664, 354.770], ["M9", 375.664, 356.770], ["M9", 375.664, 358.770], ["M9", 375.664, 360.770], ["M9", 368.789, 346.770], ["M9", 368.789, 348.770], ["M9", 368.789, 350.770], ["M9", 368.789, 352.770], ["M9", 368.789, 354.770], ["M9", 368.789, 356.770], ["M9", 368.789, 358.770], ["M9", 368.789, 360.770], ["M9", 430.664, 71.770], ["M9", 430.664, 73.770], ["M9", 430.664, 75.770], ["M9", 430.664, 77.770], ["M9", 430.664, 79.770], ["M9", 430.664, 81.770], ["M9", 430.664, 83.770], ["M9", 430.664, 85.770], ["M9", 423.789, 71.770], ["M9", 423.789, 73.770], ["M9", 423.789, 75.770], ["M9", 423.789, 77.770], ["M9", 423.789, 79.770], ["M9", 423.789, 81.770], ["M9", 423.789, 83.770], ["M9", 423.789, 85.770], ["M9", 430.664, 181.770], ["M9", 430.664, 183.770], ["M9", 430.664, 185.770], ["M9", 430.664, 187.770], ["M9", 430.664, 189.770], ["M9", 430.664, 191.770], ["M9", 430.664, 193.770], ["M9", 430.664, 195.770], ["M9", 423.789, 181.770], ["M9", 423.789, 183.770], ["M9", 423.789, 185.770], ["M9", 423.789, 187.770], ["M9", 423.789, 189.770], ["M9", 423.789, 191.770], ["M9", 423.789, 193.770], ["M9", 423.789, 195.770], ["M9", 430.664, 291.770], ["M9", 430.664, 293.770], ["M9", 430.664, 295.770], ["M9", 430.664, 297.770], ["M9", 430.664, 299.770], ["M9", 430.664, 301.770], ["M9", 430.664, 303.770], ["M9", 430.664, 305.770], ["M9", 423.789, 291.770], ["M9", 423.789, 293.770], ["M9", 423.789, 295.770], ["M9", 423.789, 297.770], ["M9", 423.789, 299.770], ["M9", 423.789, 301.770], ["M9", 423.789, 303.770], ["M9", 423.789, 305.770]]
sources.VSS = [["M9", 42.225, 71.770], ["M9", 42.225, 73.770], ["M9", 42.225, 75.770], ["M9", 42.225, 77.770], ["M9", 42.225, 79.770], ["M9", 42.225, 81.770], ["M9", 42.225, 83.770], ["M9", 42.225, 85.770], ["M9", 35.350, 71.770], ["M9", 35.350, 73.770], ["M9", 35.350, 75.770], ["M9", 35.350, 77.770], ["M9", 35.350, 79.770], ["M9", 35.350, 81.770], ["M9", 35.350, 83.770], ["M9", 35.350, 85.770], ["M9", 42.225, 181.770], ["M9", 42.225, 183.770], ["M9", 42.225, 185.770], ["M9", 42.225, 187.770], ["M9", 42.225, 189.770], ["M9", 42.225, 191.770], ["M9", 42.225, 193.770], ["M9", 42.225, 195.770], ["M9", 35.350, 181.770], ["M9", 35.350, 183.770], ["M9", 35.350, 185.770], ["M9", 35.350, 187.770], ["M9", 35.350, 189.770], ["M9", 35.350, 191.770], ["M9", 35.350, 193.770], ["M9", 35.350, 195.770], ["M9", 42.225, 291.770], ["M9", 42.225, 293.770], ["M9", 42.225, 295.770], ["M9", 42.225, 297.770], ["M9", 42.225, 299.770], ["M9", 42.225, 301.770], ["M9", 42.225, 303.770], ["M9", 42.225, 305.770], ["M9", 35.350, 291.770], ["M9", 35.350, 293.770], ["M9", 35.350, 295.770], ["M9", 35.350, 297.770], ["M9", 35.350, 299.770], ["M9", 35.350, 301.770], ["M9", 35.350, 303.770], ["M9", 35.350, 305.770], ["M9", 97.225, 16.770], ["M9", 97.225, 18.770], ["M9", 97.225, 20.770], ["M9", 97.225, 22.770], ["M9", 97.225, 24.770], ["M9", 97.225, 26.770], ["M9", 97.225, 28.770], ["M9", 97.225, 30.770], ["M9", 90.350, 16.770], ["M9", 90.350, 18.770], ["M9", 90.350, 20.770], ["M9", 90.350, 22.770], ["M9", 90.350, 24.770], ["M9", 90.350, 26.770], ["M9", 90.350, 28.770], ["M9", 90.350, 30.770], ["M9", 97.225, 126.770], ["M9", 97.225, 128.770], ["M9", 97.225, 130.770], ["M9", 97.225, 132.770], ["M9", 97.225, 134.770], ["M9", 97.225, 136.770], ["M9", 97.225, 138.770], ["M9", 97.225, 140.770], ["M9", 90.350, 126.770], ["M9", 90.350, 128.770], ["M9", 90.350, 130.770], ["M9", 90.350, 132.770], ["M9", 90.350, 134.770], ["M9", 90.350, 136.770], ["M9", 90.350, 138.770], ["M9", 90.350, 140.770], ["M9", 97.225, 236.770], ["M9", 97.225, 238.770], ["M9", 97.225, 240.770], ["M9", 97.225, 242.770], ["M9", 97.225, 244.770], ["M9", 97.225, 246.770], ["M9", 97.225, 248.770], ["M9", 97.225, 250.770], ["M9", 90.350, 236.770], ["M9", 90.350, 238.770], ["M9", 90.350, 240.770], ["M9", 90.350, 242.770], ["M9", 90.350, 244.770], ["M9", 90.350, 246.770], ["M9", 90.350, 248.770], ["M9", 90.350, 250.770], ["M9", 97.225, 346.770], ["M9", 97.225, 348.770], ["M9", 97.225, 350.770], ["M9", 97.225, 352.770], ["M9", 97.225, 354.770], ["M9", 97.225, 356.770], ["M9", 97.225, 358.770], ["M9", 97.225, 360.770], ["M9", 90.350, 346.770], ["M9", 90.350, 348.770], ["M9", 90.350, 350.770], ["M9", 90.350, 352.770], ["M9", 90.350, 354.770], ["M9", 90.350, 356.770], ["M9", 90.350, 358.770], ["M9", 90.350, 360.770], ["M9", 152.225, 71.770], ["M9", 152.225, 73.770], ["M9", 152.225, 75.770], ["M9", 152.225, 77.770], ["M9", 152.225, 79.770], ["M9", 152.225, 81.770], ["M9", 152.225, 83.770], ["M9", 152.225, 85.770], ["M9", 145.350, 71.770], ["M9", 145.350, 73.770], ["M9", 145.350, 75.770], ["M9", 145.350, 77.770], ["M9", 145.350, 79.770], ["M9", 145.350, 81.770], ["M9", 145.350, 83.770], ["M9", 145.350, 85.770], ["M9", 152.225, 181.770], ["M9", 152.225, 183.770], ["M9", 152.225, 185.770], ["M9", 152.225, 187.770], ["M9", 152.225, 189.770], ["M9", 152.225, 191.770], ["M9", 152.225, 193.770], ["M9", 152.225, 195.770], ["M9", 145.350, 181.770], ["M9", 145.350, 183.770], ["M9", 145.350, 185.770], ["M9", 145.350, 187.770], ["M9", 145.350, 189.770], ["M9", 145.350, 191.770], ["M9", 145.350, 193.770], ["M9", 145.350, 195.770], ["M9", 152.225, 291.770], ["M9", 152.225, 293.770], ["M9", 152.225, 295.770], ["M9", 152.225, 297.770], ["M9", 152.225, 299.770], ["M9", 152.225, 301.770], ["M9", 152.225, 303.770], ["M9", 152.225, 305.770], ["M9", 145.350, 291.770], ["M9", 145.350, 293.770], ["M9", 145.350, 295.770], ["M9", 145.350, 297.770], ["M9", 145.350, 299.770], ["M9", 145.350, 301.770], ["M9", 145.350, 303.770], ["M9", 145.350, 305.770], ["M9", 207.225, 16.770], ["M9", 207.225, 18.770], ["M9", 207.225, 20.770], ["M9", 207.225, 22.770], ["M9", 207.225, 24.770], ["M9", 207.225, 26.770], ["M9", 207.225, 28.770], ["M9", 207.225, 30.770], ["M9", 200.350, 16.770], ["M9", 200.350, 18.770], ["M9", 200.350, 20.770], ["M9", 200.350, 22.770], ["M9", 200.350, 24.770], ["M9", 200.350, 26.770], ["M9", 200.350, 28.770], ["M9", 200.350, 30.770], ["M9", 207.225, 126.770], ["M9", 207.225, 128.770], ["M9", 207.225, 130.770], ["M9", 207.225, 132.770], ["M9", 207.225, 134.770], ["M9", 207.225, 136.770], ["M9", 207.225, 138.770], ["M9", 207.225, 140.770], ["M9", 200.350, 126.770], ["M9", 200.350, 128.770], ["M9", 200.350, 130.770], ["M9", 200.350, 132.770], ["M9", 200.350, 134.770], ["M9", 200.350, 136.770], ["M9", 200.350, 138.770], ["M9", 200.350, 140.770], ["M9", 207.225, 236.770], ["M9", 207.225, 238.770], ["M9", 207.225, 240.770], ["M9", 207.225, 242.770], ["M9", 207.225, 244.770], ["M9", 207.225, 246.770], ["M9", 207.225, 248.770], ["M9", 207.225, 250.770], ["M9", 200.350, 236.770], ["M9", 200.350, 238.770], ["M9", 200.350, 240.770], ["M9", 200.350, 242.770], ["M9", 200.350, 244.770], ["M9", 200.350, 246.770], ["M9", 200.350, 248.770], ["M9", 200.350, 250.770], ["M9", 207.225, 346.770], ["M9", 207.225, 348.770], ["M9", 207.225, 350.770], ["M9", 207.225, 352.770], ["M9", 207.225, 354.770], ["M9", 207.225, 356.770], ["M9", 207.225, 358.770], ["M9", 207.225, 360.770], ["M9", 200.350, 346.770], ["M9", 200.350, 348.770], ["M9", 200.350, 350.770], ["M9", 200.350, 352.770], ["M9", 200.350, 354.770], ["M9", 200.350, 356.770], ["M9", 200.350, 358.770], ["M9", 200.350, 360.770], ["M9", 262.225, 71.770], ["M9", 262.225, 73.770], ["M9", 262.225, 75.770], ["M9", 262.225, 77.770], ["M9", 262.225, 79.770], ["M9", 262.225, 81.770], ["M9", 262.225, 83.770], ["M9", 262.225, 85.770], ["M9", 255.350, 71.770], ["M9", 255.350, 73.770], ["M9", 255.350, 75.770], ["M9", 255.350, 77.770], ["M9", 255.350, 79.770], ["M9", 255.350, 81.770], ["M9", 255.350, 83.770], ["M9", 255.350, 85.770], ["M9", 262.225, 181.770], ["M9", 262.225, 183.770], ["M9", 262.225, 185.770], ["M9", 262.225, 187.770], ["M9", 262.225, 189.770], ["M9", 262.225, 191.770], ["M9", 262.225, 193.770], ["M9", 262.225, 195.770], ["M9", 255.350, 181.770], ["M9", 255.350, 183.770], ["M9", 255.350, 185.770], ["M9", 255.350, 187.770], ["M9", 255.350, 189.770], ["M9", 255.350, 191.770], ["M9", 255.350, 193.770], ["M9", 255.350, 195.770], ["M9", 262.225, 291.770], ["M9", 262.225, 293.770], ["M9", 262.225, 295.770], ["M9", 262.225, 297.770], ["M9", 262.225, 299.770], ["M9", 262.225, 301.770], ["M9", 262.225, 303.770], ["M9", 262.225, 305.770], ["M9", 255.350, 291.770], ["M9", 255.350, 293.770], ["M9", 255.350, 295.770], ["M9", 255.350, 297.770], ["M9", 255.350, 299.770], ["M9", 255.350, 301.770], ["M9", 255.350, 303.770], ["M9", 255.350, 305.770], ["M9", 317.225, 16.770], ["M9", 317.225, 18.770], ["M9", 317.225, 20.770], ["M9", 317.225, 22.770], ["M9", 317.225, 24.770], ["M9", 317.225, 26.770], ["M9", 317.225, 28.770], ["M9", 317.225, 30.770], ["M9", 310.350, 16.770], ["M9", 310.350, 18.770], ["M9", 310.350, 20.770], ["M9", 310.350, 22.770], ["M9", 310.350, 24.770], ["M9", 310.350, 26.770], ["M9", 310.350, 28.770], ["M9", 310.350, 30.770], ["M9", 317.225, 126.770], ["M9", 317.225, 128.770], ["M9", 317.225, 130.770], ["M9", 317.225, 132.770], ["M9", 317.225, 134.770], ["M9", 317.225, 136.770], ["M9", 317.225, 138.770], ["M9", 317.225, 140.770], ["M9", 310.350, 126.770], ["M9", 310.350, 128.770], ["M9", 310.350, 130.770], ["M9", 310.350, 132.770], ["M9", 310.350, 134.770], ["M9", 310.350, 136.770], ["M9", 310.350, 138.770], ["M9", 310.350, 140.770], ["M9", 317.225, 236.770], ["M9", 317.225, 238.770], ["M9", 317.225, 240.770], ["M9", 317.225, 242.770], ["M9", 317.225, 244.770], ["M9", 317.225, 246.770], ["M9", 317.225, 248.770], ["M9", 317.225, 250.770], ["M9", 310.350, 236.770], ["M9", 310.350, 238.770], ["M9", 310.350, 240.770], ["M9", 310.350, 242.770], ["M9", 310.350, 244.770], ["M9", 310.350, 246.770], ["M9", 310.350, 248.770], ["M9", 310.350, 250.770], ["M9", 317.225, 346.770], ["M9", 317.225, 348.770], ["M9", 317.225, 350.770], ["M9", 317.225, 352.770], ["M9", 317.225, 354.770], ["M9", 317.225, 356.770], ["M9", 317.225, 358.770], ["M9", 317.225, 360.770], ["M9", 310.350, 346.770], ["M9", 310.350, 348.770], ["M9", 310.350, 350.770], ["M9", 310.350, 352.770], ["M9", 310.350, 354.770], ["M9", 310.350, 356.770], ["M9", 310.350, 358.770], ["M9", 310.350, 360.770], ["M9", 372.225, 71.770], ["M9", 372.225, 73.770], ["M9", 372.225, 75.770], ["M9", 372.225, 77.770], ["M9", 372.225, 79.770], ["M9", 372.225, 81.770], ["M9", 372.225, 83.770], ["M9", 372.225, 85.770], ["M9", 365.350, 71.770], ["M9", 365.350, 73.770], ["M9", 365.350, 75.770], ["M9", 365.350, 77.770], ["M9", 365.350, 79.770], ["M9", 365.350, 81.770], ["M9", 365.350, 83.770], ["M9", 365.350, 85.770], ["M9", 372.225, 181.770], ["M9", 372.225, 183.770], ["M9", 372.225, 185.770], ["M9", 372.225, 187.770], ["M9", 372.225, 189.770], ["M9", 372.225, 191.770], ["M9", 372.225, 193.770], ["M9", 372.225, 195.770], ["M9", 365.350, 181.770], ["M9", 365.350, 183.770], ["M9", 365.350, 185.770], ["M9", 365.350, 187.770], ["M9", 365.350, 189.770], ["M9", 365.350, 191.770], ["M9", 365.350, 193.770], ["M9", 365.350, 195.770], ["M9", 372.225, 291.770], ["M9", 372.225, 293.770], ["M9", 372.225, 295.770], ["M9", 372.225, 297.770], ["M9", 372.225, 299.770], ["M9", 372.225, 301.770], ["M9", 372.225, 303.770], ["M9", 372.225, 305.770], ["M9", 365.350, 291.770], ["M9", 365.350, 293.770], ["M9", 365.350, 295.770], ["M9", 365.350, 297.770], ["M9", 365.350, 299.770], ["M9", 365.350, 301.770], ["M9", 365.350, 303.770], ["M9", 365.350, 305.770], ["M9", 427.225, 16.770], ["M9", 427.225, 18.770], ["M9", 427.225, 20.770], ["M9", 427.225, 22.770], ["M9", 427.225, 24.770], ["M9", 427.225, 26.770], ["M9", 427.225, 28.770], ["M9", 427.225, 30.770], ["M9", 420.350, 16.770], ["M9", 420.350, 18.770], ["M9", 420.350, 20.770], ["M9", 420.350, 22.770], ["M9", 420.350, 24.770], ["M9", 420.350, 26.770], ["M9", 420.350, 28.770], ["M9", 420.350, 30.770], ["M9", 427.225, 126.770], ["M9", 427.225, 128.770], ["M9", 427.225, 130.770], ["M9", 427.225, 132.770], ["M9", 427.225, 134.770], ["M9", 427.225, 136.770], ["M9", 427.225, 138.770], ["M9", 427.225, 140.770], ["M9", 420.350, 126.770], ["M9", 420.350, 128.770], ["M9", 420.350, 130.770], ["M9", 420.350, 132.770], ["M9", 420.350, 134.770], ["M9", 420.350, 136.770], ["M9", 420.350, 138.770], ["M9", 420.350, 140.770], ["M9", 427.225, 236.770], ["M9", 427.225, 238.770], ["M9", 427.225, 240.770], ["M9", 427.225, 242.770], ["M9", 427.225, 244.770], ["M9", 427.225, 246.770], ["M9", 427.225, 248.770], ["M9", 427.225, 250.770], ["M9", 420.350, 236.770], ["M9", 420.350, 238.770], ["M9", 420.350, 240.770], ["M9", 420.350, 242.770], ["M9", 420.350, 244.770], ["M9", 420.350, 246.770], ["M9", 420.350, 248.770], ["M9", 420.350, 250.770], ["M9", 427.225, 346.770], ["M9", 427.225, 348.770], ["M9", 427.225, 350.770], ["M9", 427.225, 352.770], ["M9", 427.225, 354.770], ["M9", 427.225, 356.770], ["M9", 427.225, 358.770], ["M9", 427.225, 360.770], ["M9", 420.350, 346.770], ["M9", 420.350, 348.770], ["M9", 420.350, 350.770], ["M9", 420.350, 352.770], ["M9", 420.350, 354.770], ["M9", 420.350, 356.770], ["M9", 420.350, 358.770], ["M9", 420.350, 360.770]]
