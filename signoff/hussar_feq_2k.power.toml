# Written by 'make power-sources' from the final DEF: one point where each
# TopMetal2 strap of the chip, every 200 um per net, crosses a TopMetal1 strap.
[power.sources]
VDD = [
    ["TopMetal1", 48.980, 50.000],
    ["TopMetal1", 48.980, 250.000],
    ["TopMetal1", 48.980, 450.000],
    ["TopMetal1", 48.980, 650.000],
    ["TopMetal1", 48.980, 850.000],
    ["TopMetal1", 48.980, 1050.000],
    ["TopMetal1", 48.980, 1250.000],
    ["TopMetal1", 86.780, 50.000],
    ["TopMetal1", 86.780, 250.000],
    ["TopMetal1", 86.780, 450.000],
    ["TopMetal1", 86.780, 650.000],
    ["TopMetal1", 86.780, 850.000],
    ["TopMetal1", 86.780, 1050.000],
    ["TopMetal1", 86.780, 1250.000],
    ["TopMetal1", 124.580, 50.000],
    ["TopMetal1", 124.580, 250.000],
    ["TopMetal1", 124.580, 450.000],
    ["TopMetal1", 124.580, 650.000],
    ["TopMetal1", 124.580, 850.000],
    ["TopMetal1", 124.580, 1050.000],
    ["TopMetal1", 124.580, 1250.000],
    ["TopMetal1", 162.380, 50.000],
    ["TopMetal1", 162.380, 250.000],
    ["TopMetal1", 162.380, 450.000],
    ["TopMetal1", 162.380, 650.000],
    ["TopMetal1", 162.380, 850.000],
    ["TopMetal1", 162.380, 1050.000],
    ["TopMetal1", 162.380, 1250.000],
    ["TopMetal1", 200.180, 50.000],
    ["TopMetal1", 200.180, 250.000],
    ["TopMetal1", 200.180, 450.000],
    ["TopMetal1", 200.180, 650.000],
    ["TopMetal1", 200.180, 850.000],
    ["TopMetal1", 200.180, 1050.000],
    ["TopMetal1", 200.180, 1250.000],
    ["TopMetal1", 237.980, 50.000],
    ["TopMetal1", 237.980, 250.000],
    ["TopMetal1", 237.980, 450.000],
    ["TopMetal1", 237.980, 650.000],
    ["TopMetal1", 237.980, 850.000],
    ["TopMetal1", 237.980, 1050.000],
    ["TopMetal1", 237.980, 1250.000],
    ["TopMetal1", 275.780, 50.000],
    ["TopMetal1", 275.780, 250.000],
    ["TopMetal1", 275.780, 450.000],
    ["TopMetal1", 275.780, 650.000],
    ["TopMetal1", 275.780, 850.000],
    ["TopMetal1", 275.780, 1050.000],
    ["TopMetal1", 275.780, 1250.000],
    ["TopMetal1", 313.580, 50.000],
    ["TopMetal1", 313.580, 250.000],
    ["TopMetal1", 313.580, 450.000],
    ["TopMetal1", 313.580, 650.000],
    ["TopMetal1", 313.580, 850.000],
    ["TopMetal1", 313.580, 1050.000],
    ["TopMetal1", 313.580, 1250.000],
    ["TopMetal1", 351.380, 50.000],
    ["TopMetal1", 351.380, 250.000],
    ["TopMetal1", 351.380, 450.000],
    ["TopMetal1", 351.380, 650.000],
    ["TopMetal1", 351.380, 850.000],
    ["TopMetal1", 351.380, 1050.000],
    ["TopMetal1", 351.380, 1250.000],
    ["TopMetal1", 389.180, 50.000],
    ["TopMetal1", 389.180, 250.000],
    ["TopMetal1", 389.180, 450.000],
    ["TopMetal1", 389.180, 650.000],
    ["TopMetal1", 389.180, 850.000],
    ["TopMetal1", 389.180, 1050.000],
    ["TopMetal1", 389.180, 1250.000],
    ["TopMetal1", 426.980, 50.000],
    ["TopMetal1", 426.980, 250.000],
    ["TopMetal1", 426.980, 450.000],
    ["TopMetal1", 426.980, 650.000],
    ["TopMetal1", 426.980, 850.000],
    ["TopMetal1", 426.980, 1050.000],
    ["TopMetal1", 426.980, 1250.000],
    ["TopMetal1", 464.780, 50.000],
    ["TopMetal1", 464.780, 250.000],
    ["TopMetal1", 464.780, 450.000],
    ["TopMetal1", 464.780, 650.000],
    ["TopMetal1", 464.780, 850.000],
    ["TopMetal1", 464.780, 1050.000],
    ["TopMetal1", 464.780, 1250.000],
    ["TopMetal1", 502.580, 50.000],
    ["TopMetal1", 502.580, 250.000],
    ["TopMetal1", 502.580, 450.000],
    ["TopMetal1", 502.580, 650.000],
    ["TopMetal1", 502.580, 850.000],
    ["TopMetal1", 502.580, 1050.000],
    ["TopMetal1", 502.580, 1250.000],
    ["TopMetal1", 540.380, 50.000],
    ["TopMetal1", 540.380, 250.000],
    ["TopMetal1", 540.380, 450.000],
    ["TopMetal1", 540.380, 650.000],
    ["TopMetal1", 540.380, 850.000],
    ["TopMetal1", 540.380, 1050.000],
    ["TopMetal1", 540.380, 1250.000],
    ["TopMetal1", 578.180, 50.000],
    ["TopMetal1", 578.180, 250.000],
    ["TopMetal1", 578.180, 450.000],
    ["TopMetal1", 578.180, 650.000],
    ["TopMetal1", 578.180, 850.000],
    ["TopMetal1", 578.180, 1050.000],
    ["TopMetal1", 578.180, 1250.000],
    ["TopMetal1", 615.980, 50.000],
    ["TopMetal1", 615.980, 250.000],
    ["TopMetal1", 615.980, 450.000],
    ["TopMetal1", 615.980, 650.000],
    ["TopMetal1", 615.980, 850.000],
    ["TopMetal1", 615.980, 1050.000],
    ["TopMetal1", 615.980, 1250.000],
    ["TopMetal1", 653.780, 50.000],
    ["TopMetal1", 653.780, 250.000],
    ["TopMetal1", 653.780, 450.000],
    ["TopMetal1", 653.780, 650.000],
    ["TopMetal1", 653.780, 850.000],
    ["TopMetal1", 653.780, 1050.000],
    ["TopMetal1", 653.780, 1250.000],
    ["TopMetal1", 691.580, 50.000],
    ["TopMetal1", 691.580, 250.000],
    ["TopMetal1", 691.580, 450.000],
    ["TopMetal1", 691.580, 650.000],
    ["TopMetal1", 691.580, 850.000],
    ["TopMetal1", 691.580, 1050.000],
    ["TopMetal1", 691.580, 1250.000],
    ["TopMetal1", 729.380, 50.000],
    ["TopMetal1", 729.380, 250.000],
    ["TopMetal1", 729.380, 450.000],
    ["TopMetal1", 729.380, 650.000],
    ["TopMetal1", 729.380, 850.000],
    ["TopMetal1", 729.380, 1050.000],
    ["TopMetal1", 729.380, 1250.000],
    ["TopMetal1", 767.180, 50.000],
    ["TopMetal1", 767.180, 250.000],
    ["TopMetal1", 767.180, 450.000],
    ["TopMetal1", 767.180, 650.000],
    ["TopMetal1", 767.180, 850.000],
    ["TopMetal1", 767.180, 1050.000],
    ["TopMetal1", 767.180, 1250.000],
    ["TopMetal1", 804.980, 50.000],
    ["TopMetal1", 804.980, 250.000],
    ["TopMetal1", 804.980, 450.000],
    ["TopMetal1", 804.980, 650.000],
    ["TopMetal1", 804.980, 850.000],
    ["TopMetal1", 804.980, 1050.000],
    ["TopMetal1", 804.980, 1250.000],
    ["TopMetal1", 842.780, 50.000],
    ["TopMetal1", 842.780, 250.000],
    ["TopMetal1", 842.780, 450.000],
    ["TopMetal1", 842.780, 650.000],
    ["TopMetal1", 842.780, 850.000],
    ["TopMetal1", 842.780, 1050.000],
    ["TopMetal1", 842.780, 1250.000],
    ["TopMetal1", 880.580, 50.000],
    ["TopMetal1", 880.580, 250.000],
    ["TopMetal1", 880.580, 450.000],
    ["TopMetal1", 880.580, 650.000],
    ["TopMetal1", 880.580, 850.000],
    ["TopMetal1", 880.580, 1050.000],
    ["TopMetal1", 880.580, 1250.000],
    ["TopMetal1", 918.380, 50.000],
    ["TopMetal1", 918.380, 250.000],
    ["TopMetal1", 918.380, 450.000],
    ["TopMetal1", 918.380, 650.000],
    ["TopMetal1", 918.380, 850.000],
    ["TopMetal1", 918.380, 1050.000],
    ["TopMetal1", 918.380, 1250.000],
    ["TopMetal1", 956.180, 50.000],
    ["TopMetal1", 956.180, 250.000],
    ["TopMetal1", 956.180, 450.000],
    ["TopMetal1", 956.180, 650.000],
    ["TopMetal1", 956.180, 850.000],
    ["TopMetal1", 956.180, 1050.000],
    ["TopMetal1", 956.180, 1250.000],
    ["TopMetal1", 993.980, 50.000],
    ["TopMetal1", 993.980, 250.000],
    ["TopMetal1", 993.980, 450.000],
    ["TopMetal1", 993.980, 650.000],
    ["TopMetal1", 993.980, 850.000],
    ["TopMetal1", 993.980, 1050.000],
    ["TopMetal1", 993.980, 1250.000],
    ["TopMetal1", 1031.780, 50.000],
    ["TopMetal1", 1031.780, 250.000],
    ["TopMetal1", 1031.780, 450.000],
    ["TopMetal1", 1031.780, 650.000],
    ["TopMetal1", 1031.780, 850.000],
    ["TopMetal1", 1031.780, 1050.000],
    ["TopMetal1", 1031.780, 1250.000],
    ["TopMetal1", 1069.580, 50.000],
    ["TopMetal1", 1069.580, 250.000],
    ["TopMetal1", 1069.580, 450.000],
    ["TopMetal1", 1069.580, 650.000],
    ["TopMetal1", 1069.580, 850.000],
    ["TopMetal1", 1069.580, 1050.000],
    ["TopMetal1", 1069.580, 1250.000],
    ["TopMetal1", 1107.380, 50.000],
    ["TopMetal1", 1107.380, 250.000],
    ["TopMetal1", 1107.380, 450.000],
    ["TopMetal1", 1107.380, 650.000],
    ["TopMetal1", 1107.380, 850.000],
    ["TopMetal1", 1107.380, 1050.000],
    ["TopMetal1", 1107.380, 1250.000],
    ["TopMetal1", 1145.180, 50.000],
    ["TopMetal1", 1145.180, 250.000],
    ["TopMetal1", 1145.180, 450.000],
    ["TopMetal1", 1145.180, 650.000],
    ["TopMetal1", 1145.180, 850.000],
    ["TopMetal1", 1145.180, 1050.000],
    ["TopMetal1", 1145.180, 1250.000],
    ["TopMetal1", 1182.980, 50.000],
    ["TopMetal1", 1182.980, 250.000],
    ["TopMetal1", 1182.980, 450.000],
    ["TopMetal1", 1182.980, 650.000],
    ["TopMetal1", 1182.980, 850.000],
    ["TopMetal1", 1182.980, 1050.000],
    ["TopMetal1", 1182.980, 1250.000],
    ["TopMetal1", 1220.780, 50.000],
    ["TopMetal1", 1220.780, 250.000],
    ["TopMetal1", 1220.780, 450.000],
    ["TopMetal1", 1220.780, 650.000],
    ["TopMetal1", 1220.780, 850.000],
    ["TopMetal1", 1220.780, 1050.000],
    ["TopMetal1", 1220.780, 1250.000],
    ["TopMetal1", 1258.580, 50.000],
    ["TopMetal1", 1258.580, 250.000],
    ["TopMetal1", 1258.580, 450.000],
    ["TopMetal1", 1258.580, 650.000],
    ["TopMetal1", 1258.580, 850.000],
    ["TopMetal1", 1258.580, 1050.000],
    ["TopMetal1", 1258.580, 1250.000],
    ["TopMetal1", 1296.380, 50.000],
    ["TopMetal1", 1296.380, 250.000],
    ["TopMetal1", 1296.380, 450.000],
    ["TopMetal1", 1296.380, 650.000],
    ["TopMetal1", 1296.380, 850.000],
    ["TopMetal1", 1296.380, 1050.000],
    ["TopMetal1", 1296.380, 1250.000],
    ["TopMetal1", 1334.180, 50.000],
    ["TopMetal1", 1334.180, 250.000],
    ["TopMetal1", 1334.180, 450.000],
    ["TopMetal1", 1334.180, 650.000],
    ["TopMetal1", 1334.180, 850.000],
    ["TopMetal1", 1334.180, 1050.000],
    ["TopMetal1", 1334.180, 1250.000],
    ["TopMetal1", 1371.980, 50.000],
    ["TopMetal1", 1371.980, 250.000],
    ["TopMetal1", 1371.980, 450.000],
    ["TopMetal1", 1371.980, 650.000],
    ["TopMetal1", 1371.980, 850.000],
    ["TopMetal1", 1371.980, 1050.000],
    ["TopMetal1", 1371.980, 1250.000],
    ["TopMetal1", 1409.780, 50.000],
    ["TopMetal1", 1409.780, 250.000],
    ["TopMetal1", 1409.780, 450.000],
    ["TopMetal1", 1409.780, 650.000],
    ["TopMetal1", 1409.780, 850.000],
    ["TopMetal1", 1409.780, 1050.000],
    ["TopMetal1", 1409.780, 1250.000],
    ["TopMetal1", 1447.580, 50.000],
    ["TopMetal1", 1447.580, 250.000],
    ["TopMetal1", 1447.580, 450.000],
    ["TopMetal1", 1447.580, 650.000],
    ["TopMetal1", 1447.580, 850.000],
    ["TopMetal1", 1447.580, 1050.000],
    ["TopMetal1", 1447.580, 1250.000],
    ["TopMetal1", 1485.380, 50.000],
    ["TopMetal1", 1485.380, 250.000],
    ["TopMetal1", 1485.380, 450.000],
    ["TopMetal1", 1485.380, 650.000],
    ["TopMetal1", 1485.380, 850.000],
    ["TopMetal1", 1485.380, 1050.000],
    ["TopMetal1", 1485.380, 1250.000],
    ["TopMetal1", 1523.180, 50.000],
    ["TopMetal1", 1523.180, 250.000],
    ["TopMetal1", 1523.180, 450.000],
    ["TopMetal1", 1523.180, 650.000],
    ["TopMetal1", 1523.180, 850.000],
    ["TopMetal1", 1523.180, 1050.000],
    ["TopMetal1", 1523.180, 1250.000],
    ["TopMetal1", 1560.980, 50.000],
    ["TopMetal1", 1560.980, 250.000],
    ["TopMetal1", 1560.980, 450.000],
    ["TopMetal1", 1560.980, 650.000],
    ["TopMetal1", 1560.980, 850.000],
    ["TopMetal1", 1560.980, 1050.000],
    ["TopMetal1", 1560.980, 1250.000],
    ["TopMetal1", 1598.780, 50.000],
    ["TopMetal1", 1598.780, 250.000],
    ["TopMetal1", 1598.780, 450.000],
    ["TopMetal1", 1598.780, 650.000],
    ["TopMetal1", 1598.780, 850.000],
    ["TopMetal1", 1598.780, 1050.000],
    ["TopMetal1", 1598.780, 1250.000],
    ["TopMetal1", 1636.580, 50.000],
    ["TopMetal1", 1636.580, 250.000],
    ["TopMetal1", 1636.580, 450.000],
    ["TopMetal1", 1636.580, 650.000],
    ["TopMetal1", 1636.580, 850.000],
    ["TopMetal1", 1636.580, 1050.000],
    ["TopMetal1", 1636.580, 1250.000],
    ["TopMetal1", 1674.380, 50.000],
    ["TopMetal1", 1674.380, 250.000],
    ["TopMetal1", 1674.380, 450.000],
    ["TopMetal1", 1674.380, 650.000],
    ["TopMetal1", 1674.380, 850.000],
    ["TopMetal1", 1674.380, 1050.000],
    ["TopMetal1", 1674.380, 1250.000],
    ["TopMetal1", 1712.180, 50.000],
    ["TopMetal1", 1712.180, 250.000],
    ["TopMetal1", 1712.180, 450.000],
    ["TopMetal1", 1712.180, 650.000],
    ["TopMetal1", 1712.180, 850.000],
    ["TopMetal1", 1712.180, 1050.000],
    ["TopMetal1", 1712.180, 1250.000],
    ["TopMetal1", 1749.980, 50.000],
    ["TopMetal1", 1749.980, 250.000],
    ["TopMetal1", 1749.980, 450.000],
    ["TopMetal1", 1749.980, 650.000],
    ["TopMetal1", 1749.980, 850.000],
    ["TopMetal1", 1749.980, 1050.000],
    ["TopMetal1", 1749.980, 1250.000],
    ["TopMetal1", 1787.780, 50.000],
    ["TopMetal1", 1787.780, 250.000],
    ["TopMetal1", 1787.780, 450.000],
    ["TopMetal1", 1787.780, 650.000],
    ["TopMetal1", 1787.780, 850.000],
    ["TopMetal1", 1787.780, 1050.000],
    ["TopMetal1", 1787.780, 1250.000],
    ["TopMetal1", 1825.580, 50.000],
    ["TopMetal1", 1825.580, 250.000],
    ["TopMetal1", 1825.580, 450.000],
    ["TopMetal1", 1825.580, 650.000],
    ["TopMetal1", 1825.580, 850.000],
    ["TopMetal1", 1825.580, 1050.000],
    ["TopMetal1", 1825.580, 1250.000],
    ["TopMetal1", 1863.380, 50.000],
    ["TopMetal1", 1863.380, 250.000],
    ["TopMetal1", 1863.380, 450.000],
    ["TopMetal1", 1863.380, 650.000],
    ["TopMetal1", 1863.380, 850.000],
    ["TopMetal1", 1863.380, 1050.000],
    ["TopMetal1", 1863.380, 1250.000],
    ["TopMetal1", 1901.180, 50.000],
    ["TopMetal1", 1901.180, 250.000],
    ["TopMetal1", 1901.180, 450.000],
    ["TopMetal1", 1901.180, 650.000],
    ["TopMetal1", 1901.180, 850.000],
    ["TopMetal1", 1901.180, 1050.000],
    ["TopMetal1", 1901.180, 1250.000],
    ["TopMetal1", 1938.980, 50.000],
    ["TopMetal1", 1938.980, 250.000],
    ["TopMetal1", 1938.980, 450.000],
    ["TopMetal1", 1938.980, 650.000],
    ["TopMetal1", 1938.980, 850.000],
    ["TopMetal1", 1938.980, 1050.000],
    ["TopMetal1", 1938.980, 1250.000],
    ["TopMetal1", 1976.780, 50.000],
    ["TopMetal1", 1976.780, 250.000],
    ["TopMetal1", 1976.780, 450.000],
    ["TopMetal1", 1976.780, 650.000],
    ["TopMetal1", 1976.780, 850.000],
    ["TopMetal1", 1976.780, 1050.000],
    ["TopMetal1", 1976.780, 1250.000],
]
VSS = [
    ["TopMetal1", 30.080, 150.000],
    ["TopMetal1", 30.080, 350.000],
    ["TopMetal1", 30.080, 550.000],
    ["TopMetal1", 30.080, 750.000],
    ["TopMetal1", 30.080, 950.000],
    ["TopMetal1", 30.080, 1150.000],
    ["TopMetal1", 67.880, 150.000],
    ["TopMetal1", 67.880, 350.000],
    ["TopMetal1", 67.880, 550.000],
    ["TopMetal1", 67.880, 750.000],
    ["TopMetal1", 67.880, 950.000],
    ["TopMetal1", 67.880, 1150.000],
    ["TopMetal1", 105.680, 150.000],
    ["TopMetal1", 105.680, 350.000],
    ["TopMetal1", 105.680, 550.000],
    ["TopMetal1", 105.680, 750.000],
    ["TopMetal1", 105.680, 950.000],
    ["TopMetal1", 105.680, 1150.000],
    ["TopMetal1", 143.480, 150.000],
    ["TopMetal1", 143.480, 350.000],
    ["TopMetal1", 143.480, 550.000],
    ["TopMetal1", 143.480, 750.000],
    ["TopMetal1", 143.480, 950.000],
    ["TopMetal1", 143.480, 1150.000],
    ["TopMetal1", 181.280, 150.000],
    ["TopMetal1", 181.280, 350.000],
    ["TopMetal1", 181.280, 550.000],
    ["TopMetal1", 181.280, 750.000],
    ["TopMetal1", 181.280, 950.000],
    ["TopMetal1", 181.280, 1150.000],
    ["TopMetal1", 219.080, 150.000],
    ["TopMetal1", 219.080, 350.000],
    ["TopMetal1", 219.080, 550.000],
    ["TopMetal1", 219.080, 750.000],
    ["TopMetal1", 219.080, 950.000],
    ["TopMetal1", 219.080, 1150.000],
    ["TopMetal1", 256.880, 150.000],
    ["TopMetal1", 256.880, 350.000],
    ["TopMetal1", 256.880, 550.000],
    ["TopMetal1", 256.880, 750.000],
    ["TopMetal1", 256.880, 950.000],
    ["TopMetal1", 256.880, 1150.000],
    ["TopMetal1", 294.680, 150.000],
    ["TopMetal1", 294.680, 350.000],
    ["TopMetal1", 294.680, 550.000],
    ["TopMetal1", 294.680, 750.000],
    ["TopMetal1", 294.680, 950.000],
    ["TopMetal1", 294.680, 1150.000],
    ["TopMetal1", 332.480, 150.000],
    ["TopMetal1", 332.480, 350.000],
    ["TopMetal1", 332.480, 550.000],
    ["TopMetal1", 332.480, 750.000],
    ["TopMetal1", 332.480, 950.000],
    ["TopMetal1", 332.480, 1150.000],
    ["TopMetal1", 370.280, 150.000],
    ["TopMetal1", 370.280, 350.000],
    ["TopMetal1", 370.280, 550.000],
    ["TopMetal1", 370.280, 750.000],
    ["TopMetal1", 370.280, 950.000],
    ["TopMetal1", 370.280, 1150.000],
    ["TopMetal1", 408.080, 150.000],
    ["TopMetal1", 408.080, 350.000],
    ["TopMetal1", 408.080, 550.000],
    ["TopMetal1", 408.080, 750.000],
    ["TopMetal1", 408.080, 950.000],
    ["TopMetal1", 408.080, 1150.000],
    ["TopMetal1", 445.880, 150.000],
    ["TopMetal1", 445.880, 350.000],
    ["TopMetal1", 445.880, 550.000],
    ["TopMetal1", 445.880, 750.000],
    ["TopMetal1", 445.880, 950.000],
    ["TopMetal1", 445.880, 1150.000],
    ["TopMetal1", 483.680, 150.000],
    ["TopMetal1", 483.680, 350.000],
    ["TopMetal1", 483.680, 550.000],
    ["TopMetal1", 483.680, 750.000],
    ["TopMetal1", 483.680, 950.000],
    ["TopMetal1", 483.680, 1150.000],
    ["TopMetal1", 521.480, 150.000],
    ["TopMetal1", 521.480, 350.000],
    ["TopMetal1", 521.480, 550.000],
    ["TopMetal1", 521.480, 750.000],
    ["TopMetal1", 521.480, 950.000],
    ["TopMetal1", 521.480, 1150.000],
    ["TopMetal1", 559.280, 150.000],
    ["TopMetal1", 559.280, 350.000],
    ["TopMetal1", 559.280, 550.000],
    ["TopMetal1", 559.280, 750.000],
    ["TopMetal1", 559.280, 950.000],
    ["TopMetal1", 559.280, 1150.000],
    ["TopMetal1", 597.080, 150.000],
    ["TopMetal1", 597.080, 350.000],
    ["TopMetal1", 597.080, 550.000],
    ["TopMetal1", 597.080, 750.000],
    ["TopMetal1", 597.080, 950.000],
    ["TopMetal1", 597.080, 1150.000],
    ["TopMetal1", 634.880, 150.000],
    ["TopMetal1", 634.880, 350.000],
    ["TopMetal1", 634.880, 550.000],
    ["TopMetal1", 634.880, 750.000],
    ["TopMetal1", 634.880, 950.000],
    ["TopMetal1", 634.880, 1150.000],
    ["TopMetal1", 672.680, 150.000],
    ["TopMetal1", 672.680, 350.000],
    ["TopMetal1", 672.680, 550.000],
    ["TopMetal1", 672.680, 750.000],
    ["TopMetal1", 672.680, 950.000],
    ["TopMetal1", 672.680, 1150.000],
    ["TopMetal1", 710.480, 150.000],
    ["TopMetal1", 710.480, 350.000],
    ["TopMetal1", 710.480, 550.000],
    ["TopMetal1", 710.480, 750.000],
    ["TopMetal1", 710.480, 950.000],
    ["TopMetal1", 710.480, 1150.000],
    ["TopMetal1", 748.280, 150.000],
    ["TopMetal1", 748.280, 350.000],
    ["TopMetal1", 748.280, 550.000],
    ["TopMetal1", 748.280, 750.000],
    ["TopMetal1", 748.280, 950.000],
    ["TopMetal1", 748.280, 1150.000],
    ["TopMetal1", 786.080, 150.000],
    ["TopMetal1", 786.080, 350.000],
    ["TopMetal1", 786.080, 550.000],
    ["TopMetal1", 786.080, 750.000],
    ["TopMetal1", 786.080, 950.000],
    ["TopMetal1", 786.080, 1150.000],
    ["TopMetal1", 823.880, 150.000],
    ["TopMetal1", 823.880, 350.000],
    ["TopMetal1", 823.880, 550.000],
    ["TopMetal1", 823.880, 750.000],
    ["TopMetal1", 823.880, 950.000],
    ["TopMetal1", 823.880, 1150.000],
    ["TopMetal1", 861.680, 150.000],
    ["TopMetal1", 861.680, 350.000],
    ["TopMetal1", 861.680, 550.000],
    ["TopMetal1", 861.680, 750.000],
    ["TopMetal1", 861.680, 950.000],
    ["TopMetal1", 861.680, 1150.000],
    ["TopMetal1", 899.480, 150.000],
    ["TopMetal1", 899.480, 350.000],
    ["TopMetal1", 899.480, 550.000],
    ["TopMetal1", 899.480, 750.000],
    ["TopMetal1", 899.480, 950.000],
    ["TopMetal1", 899.480, 1150.000],
    ["TopMetal1", 937.280, 150.000],
    ["TopMetal1", 937.280, 350.000],
    ["TopMetal1", 937.280, 550.000],
    ["TopMetal1", 937.280, 750.000],
    ["TopMetal1", 937.280, 950.000],
    ["TopMetal1", 937.280, 1150.000],
    ["TopMetal1", 975.080, 150.000],
    ["TopMetal1", 975.080, 350.000],
    ["TopMetal1", 975.080, 550.000],
    ["TopMetal1", 975.080, 750.000],
    ["TopMetal1", 975.080, 950.000],
    ["TopMetal1", 975.080, 1150.000],
    ["TopMetal1", 1012.880, 150.000],
    ["TopMetal1", 1012.880, 350.000],
    ["TopMetal1", 1012.880, 550.000],
    ["TopMetal1", 1012.880, 750.000],
    ["TopMetal1", 1012.880, 950.000],
    ["TopMetal1", 1012.880, 1150.000],
    ["TopMetal1", 1050.680, 150.000],
    ["TopMetal1", 1050.680, 350.000],
    ["TopMetal1", 1050.680, 550.000],
    ["TopMetal1", 1050.680, 750.000],
    ["TopMetal1", 1050.680, 950.000],
    ["TopMetal1", 1050.680, 1150.000],
    ["TopMetal1", 1088.480, 150.000],
    ["TopMetal1", 1088.480, 350.000],
    ["TopMetal1", 1088.480, 550.000],
    ["TopMetal1", 1088.480, 750.000],
    ["TopMetal1", 1088.480, 950.000],
    ["TopMetal1", 1088.480, 1150.000],
    ["TopMetal1", 1126.280, 150.000],
    ["TopMetal1", 1126.280, 350.000],
    ["TopMetal1", 1126.280, 550.000],
    ["TopMetal1", 1126.280, 750.000],
    ["TopMetal1", 1126.280, 950.000],
    ["TopMetal1", 1126.280, 1150.000],
    ["TopMetal1", 1164.080, 150.000],
    ["TopMetal1", 1164.080, 350.000],
    ["TopMetal1", 1164.080, 550.000],
    ["TopMetal1", 1164.080, 750.000],
    ["TopMetal1", 1164.080, 950.000],
    ["TopMetal1", 1164.080, 1150.000],
    ["TopMetal1", 1201.880, 150.000],
    ["TopMetal1", 1201.880, 350.000],
    ["TopMetal1", 1201.880, 550.000],
    ["TopMetal1", 1201.880, 750.000],
    ["TopMetal1", 1201.880, 950.000],
    ["TopMetal1", 1201.880, 1150.000],
    ["TopMetal1", 1239.680, 150.000],
    ["TopMetal1", 1239.680, 350.000],
    ["TopMetal1", 1239.680, 550.000],
    ["TopMetal1", 1239.680, 750.000],
    ["TopMetal1", 1239.680, 950.000],
    ["TopMetal1", 1239.680, 1150.000],
    ["TopMetal1", 1277.480, 150.000],
    ["TopMetal1", 1277.480, 350.000],
    ["TopMetal1", 1277.480, 550.000],
    ["TopMetal1", 1277.480, 750.000],
    ["TopMetal1", 1277.480, 950.000],
    ["TopMetal1", 1277.480, 1150.000],
    ["TopMetal1", 1315.280, 150.000],
    ["TopMetal1", 1315.280, 350.000],
    ["TopMetal1", 1315.280, 550.000],
    ["TopMetal1", 1315.280, 750.000],
    ["TopMetal1", 1315.280, 950.000],
    ["TopMetal1", 1315.280, 1150.000],
    ["TopMetal1", 1353.080, 150.000],
    ["TopMetal1", 1353.080, 350.000],
    ["TopMetal1", 1353.080, 550.000],
    ["TopMetal1", 1353.080, 750.000],
    ["TopMetal1", 1353.080, 950.000],
    ["TopMetal1", 1353.080, 1150.000],
    ["TopMetal1", 1390.880, 150.000],
    ["TopMetal1", 1390.880, 350.000],
    ["TopMetal1", 1390.880, 550.000],
    ["TopMetal1", 1390.880, 750.000],
    ["TopMetal1", 1390.880, 950.000],
    ["TopMetal1", 1390.880, 1150.000],
    ["TopMetal1", 1428.680, 150.000],
    ["TopMetal1", 1428.680, 350.000],
    ["TopMetal1", 1428.680, 550.000],
    ["TopMetal1", 1428.680, 750.000],
    ["TopMetal1", 1428.680, 950.000],
    ["TopMetal1", 1428.680, 1150.000],
    ["TopMetal1", 1466.480, 150.000],
    ["TopMetal1", 1466.480, 350.000],
    ["TopMetal1", 1466.480, 550.000],
    ["TopMetal1", 1466.480, 750.000],
    ["TopMetal1", 1466.480, 950.000],
    ["TopMetal1", 1466.480, 1150.000],
    ["TopMetal1", 1504.280, 150.000],
    ["TopMetal1", 1504.280, 350.000],
    ["TopMetal1", 1504.280, 550.000],
    ["TopMetal1", 1504.280, 750.000],
    ["TopMetal1", 1504.280, 950.000],
    ["TopMetal1", 1504.280, 1150.000],
    ["TopMetal1", 1542.080, 150.000],
    ["TopMetal1", 1542.080, 350.000],
    ["TopMetal1", 1542.080, 550.000],
    ["TopMetal1", 1542.080, 750.000],
    ["TopMetal1", 1542.080, 950.000],
    ["TopMetal1", 1542.080, 1150.000],
    ["TopMetal1", 1579.880, 150.000],
    ["TopMetal1", 1579.880, 350.000],
    ["TopMetal1", 1579.880, 550.000],
    ["TopMetal1", 1579.880, 750.000],
    ["TopMetal1", 1579.880, 950.000],
    ["TopMetal1", 1579.880, 1150.000],
    ["TopMetal1", 1617.680, 150.000],
    ["TopMetal1", 1617.680, 350.000],
    ["TopMetal1", 1617.680, 550.000],
    ["TopMetal1", 1617.680, 750.000],
    ["TopMetal1", 1617.680, 950.000],
    ["TopMetal1", 1617.680, 1150.000],
    ["TopMetal1", 1655.480, 150.000],
    ["TopMetal1", 1655.480, 350.000],
    ["TopMetal1", 1655.480, 550.000],
    ["TopMetal1", 1655.480, 750.000],
    ["TopMetal1", 1655.480, 950.000],
    ["TopMetal1", 1655.480, 1150.000],
    ["TopMetal1", 1693.280, 150.000],
    ["TopMetal1", 1693.280, 350.000],
    ["TopMetal1", 1693.280, 550.000],
    ["TopMetal1", 1693.280, 750.000],
    ["TopMetal1", 1693.280, 950.000],
    ["TopMetal1", 1693.280, 1150.000],
    ["TopMetal1", 1731.080, 150.000],
    ["TopMetal1", 1731.080, 350.000],
    ["TopMetal1", 1731.080, 550.000],
    ["TopMetal1", 1731.080, 750.000],
    ["TopMetal1", 1731.080, 950.000],
    ["TopMetal1", 1731.080, 1150.000],
    ["TopMetal1", 1768.880, 150.000],
    ["TopMetal1", 1768.880, 350.000],
    ["TopMetal1", 1768.880, 550.000],
    ["TopMetal1", 1768.880, 750.000],
    ["TopMetal1", 1768.880, 950.000],
    ["TopMetal1", 1768.880, 1150.000],
    ["TopMetal1", 1806.680, 150.000],
    ["TopMetal1", 1806.680, 350.000],
    ["TopMetal1", 1806.680, 550.000],
    ["TopMetal1", 1806.680, 750.000],
    ["TopMetal1", 1806.680, 950.000],
    ["TopMetal1", 1806.680, 1150.000],
    ["TopMetal1", 1844.480, 150.000],
    ["TopMetal1", 1844.480, 350.000],
    ["TopMetal1", 1844.480, 550.000],
    ["TopMetal1", 1844.480, 750.000],
    ["TopMetal1", 1844.480, 950.000],
    ["TopMetal1", 1844.480, 1150.000],
    ["TopMetal1", 1882.280, 150.000],
    ["TopMetal1", 1882.280, 350.000],
    ["TopMetal1", 1882.280, 550.000],
    ["TopMetal1", 1882.280, 750.000],
    ["TopMetal1", 1882.280, 950.000],
    ["TopMetal1", 1882.280, 1150.000],
    ["TopMetal1", 1920.080, 150.000],
    ["TopMetal1", 1920.080, 350.000],
    ["TopMetal1", 1920.080, 550.000],
    ["TopMetal1", 1920.080, 750.000],
    ["TopMetal1", 1920.080, 950.000],
    ["TopMetal1", 1920.080, 1150.000],
    ["TopMetal1", 1957.880, 150.000],
    ["TopMetal1", 1957.880, 350.000],
    ["TopMetal1", 1957.880, 550.000],
    ["TopMetal1", 1957.880, 750.000],
    ["TopMetal1", 1957.880, 950.000],
    ["TopMetal1", 1957.880, 1150.000],
]
