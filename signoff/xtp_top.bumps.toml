# the bump feed points of the top's grid, written by flow/bumps_xtp_top.tcl (make top-bumps)
[power.sources]
VDD = [
    ["M9", 58.499, 18.600],
    ["M9", 58.499, 21.800],
    ["M9", 58.499, 25.000],
    ["M9", 58.499, 28.200],
    ["M9", 58.499, 31.400],
    ["M9", 51.356, 18.600],
    ["M9", 51.356, 21.800],
    ["M9", 51.356, 25.000],
    ["M9", 51.356, 28.200],
    ["M9", 51.356, 31.400],
    ["M9", 44.213, 18.600],
    ["M9", 44.213, 21.800],
    ["M9", 44.213, 25.000],
    ["M9", 44.213, 28.200],
    ["M9", 44.213, 31.400],
    ["M9", 108.500, 18.600],
    ["M9", 108.500, 21.800],
    ["M9", 108.500, 25.000],
    ["M9", 108.500, 28.200],
    ["M9", 108.500, 31.400],
    ["M9", 101.357, 18.600],
    ["M9", 101.357, 21.800],
    ["M9", 101.357, 25.000],
    ["M9", 101.357, 28.200],
    ["M9", 101.357, 31.400],
    ["M9", 94.214, 18.600],
    ["M9", 94.214, 21.800],
    ["M9", 94.214, 25.000],
    ["M9", 94.214, 28.200],
    ["M9", 94.214, 31.400],
    ["M9", 158.501, 18.600],
    ["M9", 158.501, 21.800],
    ["M9", 158.501, 25.000],
    ["M9", 158.501, 28.200],
    ["M9", 158.501, 31.400],
    ["M9", 151.358, 18.600],
    ["M9", 151.358, 21.800],
    ["M9", 151.358, 25.000],
    ["M9", 151.358, 28.200],
    ["M9", 151.358, 31.400],
    ["M9", 144.215, 18.600],
    ["M9", 144.215, 21.800],
    ["M9", 144.215, 25.000],
    ["M9", 144.215, 28.200],
    ["M9", 144.215, 31.400],
    ["M9", 208.502, 18.600],
    ["M9", 208.502, 21.800],
    ["M9", 208.502, 25.000],
    ["M9", 208.502, 28.200],
    ["M9", 208.502, 31.400],
    ["M9", 201.359, 18.600],
    ["M9", 201.359, 21.800],
    ["M9", 201.359, 25.000],
    ["M9", 201.359, 28.200],
    ["M9", 201.359, 31.400],
    ["M9", 194.216, 18.600],
    ["M9", 194.216, 21.800],
    ["M9", 194.216, 25.000],
    ["M9", 194.216, 28.200],
    ["M9", 194.216, 31.400],
    ["M9", 258.503, 18.600],
    ["M9", 258.503, 21.800],
    ["M9", 258.503, 25.000],
    ["M9", 258.503, 28.200],
    ["M9", 258.503, 31.400],
    ["M9", 251.360, 18.600],
    ["M9", 251.360, 21.800],
    ["M9", 251.360, 25.000],
    ["M9", 251.360, 28.200],
    ["M9", 251.360, 31.400],
    ["M9", 244.217, 18.600],
    ["M9", 244.217, 21.800],
    ["M9", 244.217, 25.000],
    ["M9", 244.217, 28.200],
    ["M9", 244.217, 31.400],
    ["M9", 308.504, 18.600],
    ["M9", 308.504, 21.800],
    ["M9", 308.504, 25.000],
    ["M9", 308.504, 28.200],
    ["M9", 308.504, 31.400],
    ["M9", 301.361, 18.600],
    ["M9", 301.361, 21.800],
    ["M9", 301.361, 25.000],
    ["M9", 301.361, 28.200],
    ["M9", 301.361, 31.400],
    ["M9", 294.218, 18.600],
    ["M9", 294.218, 21.800],
    ["M9", 294.218, 25.000],
    ["M9", 294.218, 28.200],
    ["M9", 294.218, 31.400],
    ["M9", 358.505, 18.600],
    ["M9", 358.505, 21.800],
    ["M9", 358.505, 25.000],
    ["M9", 358.505, 28.200],
    ["M9", 358.505, 31.400],
    ["M9", 351.362, 18.600],
    ["M9", 351.362, 21.800],
    ["M9", 351.362, 25.000],
    ["M9", 351.362, 28.200],
    ["M9", 351.362, 31.400],
    ["M9", 344.219, 18.600],
    ["M9", 344.219, 21.800],
    ["M9", 344.219, 25.000],
    ["M9", 344.219, 28.200],
    ["M9", 344.219, 31.400],
    ["M9", 408.506, 18.600],
    ["M9", 408.506, 21.800],
    ["M9", 408.506, 25.000],
    ["M9", 408.506, 28.200],
    ["M9", 408.506, 31.400],
    ["M9", 401.363, 18.600],
    ["M9", 401.363, 21.800],
    ["M9", 401.363, 25.000],
    ["M9", 401.363, 28.200],
    ["M9", 401.363, 31.400],
    ["M9", 394.220, 18.600],
    ["M9", 394.220, 21.800],
    ["M9", 394.220, 25.000],
    ["M9", 394.220, 28.200],
    ["M9", 394.220, 31.400],
    ["M9", 58.499, 68.600],
    ["M9", 58.499, 71.800],
    ["M9", 58.499, 75.000],
    ["M9", 58.499, 78.200],
    ["M9", 58.499, 81.400],
    ["M9", 51.356, 68.600],
    ["M9", 51.356, 71.800],
    ["M9", 51.356, 75.000],
    ["M9", 51.356, 78.200],
    ["M9", 51.356, 81.400],
    ["M9", 44.213, 68.600],
    ["M9", 44.213, 71.800],
    ["M9", 44.213, 75.000],
    ["M9", 44.213, 78.200],
    ["M9", 44.213, 81.400],
    ["M9", 108.500, 68.600],
    ["M9", 108.500, 71.800],
    ["M9", 108.500, 75.000],
    ["M9", 108.500, 78.200],
    ["M9", 108.500, 81.400],
    ["M9", 101.357, 68.600],
    ["M9", 101.357, 71.800],
    ["M9", 101.357, 75.000],
    ["M9", 101.357, 78.200],
    ["M9", 101.357, 81.400],
    ["M9", 94.214, 68.600],
    ["M9", 94.214, 71.800],
    ["M9", 94.214, 75.000],
    ["M9", 94.214, 78.200],
    ["M9", 94.214, 81.400],
    ["M9", 158.501, 68.600],
    ["M9", 158.501, 71.800],
    ["M9", 158.501, 75.000],
    ["M9", 158.501, 78.200],
    ["M9", 158.501, 81.400],
    ["M9", 151.358, 68.600],
    ["M9", 151.358, 71.800],
    ["M9", 151.358, 75.000],
    ["M9", 151.358, 78.200],
    ["M9", 151.358, 81.400],
    ["M9", 144.215, 68.600],
    ["M9", 144.215, 71.800],
    ["M9", 144.215, 75.000],
    ["M9", 144.215, 78.200],
    ["M9", 144.215, 81.400],
    ["M9", 208.502, 68.600],
    ["M9", 208.502, 71.800],
    ["M9", 208.502, 75.000],
    ["M9", 208.502, 78.200],
    ["M9", 208.502, 81.400],
    ["M9", 201.359, 68.600],
    ["M9", 201.359, 71.800],
    ["M9", 201.359, 75.000],
    ["M9", 201.359, 78.200],
    ["M9", 201.359, 81.400],
    ["M9", 194.216, 68.600],
    ["M9", 194.216, 71.800],
    ["M9", 194.216, 75.000],
    ["M9", 194.216, 78.200],
    ["M9", 194.216, 81.400],
    ["M9", 258.503, 68.600],
    ["M9", 258.503, 71.800],
    ["M9", 258.503, 75.000],
    ["M9", 258.503, 78.200],
    ["M9", 258.503, 81.400],
    ["M9", 251.360, 68.600],
    ["M9", 251.360, 71.800],
    ["M9", 251.360, 75.000],
    ["M9", 251.360, 78.200],
    ["M9", 251.360, 81.400],
    ["M9", 244.217, 68.600],
    ["M9", 244.217, 71.800],
    ["M9", 244.217, 75.000],
    ["M9", 244.217, 78.200],
    ["M9", 244.217, 81.400],
    ["M9", 308.504, 68.600],
    ["M9", 308.504, 71.800],
    ["M9", 308.504, 75.000],
    ["M9", 308.504, 78.200],
    ["M9", 308.504, 81.400],
    ["M9", 301.361, 68.600],
    ["M9", 301.361, 71.800],
    ["M9", 301.361, 75.000],
    ["M9", 301.361, 78.200],
    ["M9", 301.361, 81.400],
    ["M9", 294.218, 68.600],
    ["M9", 294.218, 71.800],
    ["M9", 294.218, 75.000],
    ["M9", 294.218, 78.200],
    ["M9", 294.218, 81.400],
    ["M9", 358.505, 68.600],
    ["M9", 358.505, 71.800],
    ["M9", 358.505, 75.000],
    ["M9", 358.505, 78.200],
    ["M9", 358.505, 81.400],
    ["M9", 351.362, 68.600],
    ["M9", 351.362, 71.800],
    ["M9", 351.362, 75.000],
    ["M9", 351.362, 78.200],
    ["M9", 351.362, 81.400],
    ["M9", 344.219, 68.600],
    ["M9", 344.219, 71.800],
    ["M9", 344.219, 75.000],
    ["M9", 344.219, 78.200],
    ["M9", 344.219, 81.400],
    ["M9", 408.506, 68.600],
    ["M9", 408.506, 71.800],
    ["M9", 408.506, 75.000],
    ["M9", 408.506, 78.200],
    ["M9", 408.506, 81.400],
    ["M9", 401.363, 68.600],
    ["M9", 401.363, 71.800],
    ["M9", 401.363, 75.000],
    ["M9", 401.363, 78.200],
    ["M9", 401.363, 81.400],
    ["M9", 394.220, 68.600],
    ["M9", 394.220, 71.800],
    ["M9", 394.220, 75.000],
    ["M9", 394.220, 78.200],
    ["M9", 394.220, 81.400],
    ["M9", 58.499, 118.600],
    ["M9", 58.499, 121.800],
    ["M9", 58.499, 125.000],
    ["M9", 58.499, 128.200],
    ["M9", 58.499, 131.400],
    ["M9", 51.356, 118.600],
    ["M9", 51.356, 121.800],
    ["M9", 51.356, 125.000],
    ["M9", 51.356, 128.200],
    ["M9", 51.356, 131.400],
    ["M9", 44.213, 118.600],
    ["M9", 44.213, 121.800],
    ["M9", 44.213, 125.000],
    ["M9", 44.213, 128.200],
    ["M9", 44.213, 131.400],
    ["M9", 108.500, 118.600],
    ["M9", 108.500, 121.800],
    ["M9", 108.500, 125.000],
    ["M9", 108.500, 128.200],
    ["M9", 108.500, 131.400],
    ["M9", 101.357, 118.600],
    ["M9", 101.357, 121.800],
    ["M9", 101.357, 125.000],
    ["M9", 101.357, 128.200],
    ["M9", 101.357, 131.400],
    ["M9", 94.214, 118.600],
    ["M9", 94.214, 121.800],
    ["M9", 94.214, 125.000],
    ["M9", 94.214, 128.200],
    ["M9", 94.214, 131.400],
    ["M9", 158.501, 118.600],
    ["M9", 158.501, 121.800],
    ["M9", 158.501, 125.000],
    ["M9", 158.501, 128.200],
    ["M9", 158.501, 131.400],
    ["M9", 151.358, 118.600],
    ["M9", 151.358, 121.800],
    ["M9", 151.358, 125.000],
    ["M9", 151.358, 128.200],
    ["M9", 151.358, 131.400],
    ["M9", 144.215, 118.600],
    ["M9", 144.215, 121.800],
    ["M9", 144.215, 125.000],
    ["M9", 144.215, 128.200],
    ["M9", 144.215, 131.400],
    ["M9", 208.502, 118.600],
    ["M9", 208.502, 121.800],
    ["M9", 208.502, 125.000],
    ["M9", 208.502, 128.200],
    ["M9", 208.502, 131.400],
    ["M9", 201.359, 118.600],
    ["M9", 201.359, 121.800],
    ["M9", 201.359, 125.000],
    ["M9", 201.359, 128.200],
    ["M9", 201.359, 131.400],
    ["M9", 194.216, 118.600],
    ["M9", 194.216, 121.800],
    ["M9", 194.216, 125.000],
    ["M9", 194.216, 128.200],
    ["M9", 194.216, 131.400],
    ["M9", 258.503, 118.600],
    ["M9", 258.503, 121.800],
    ["M9", 258.503, 125.000],
    ["M9", 258.503, 128.200],
    ["M9", 258.503, 131.400],
    ["M9", 251.360, 118.600],
    ["M9", 251.360, 121.800],
    ["M9", 251.360, 125.000],
    ["M9", 251.360, 128.200],
    ["M9", 251.360, 131.400],
    ["M9", 244.217, 118.600],
    ["M9", 244.217, 121.800],
    ["M9", 244.217, 125.000],
    ["M9", 244.217, 128.200],
    ["M9", 244.217, 131.400],
    ["M9", 308.504, 118.600],
    ["M9", 308.504, 121.800],
    ["M9", 308.504, 125.000],
    ["M9", 308.504, 128.200],
    ["M9", 308.504, 131.400],
    ["M9", 301.361, 118.600],
    ["M9", 301.361, 121.800],
    ["M9", 301.361, 125.000],
    ["M9", 301.361, 128.200],
    ["M9", 301.361, 131.400],
    ["M9", 294.218, 118.600],
    ["M9", 294.218, 121.800],
    ["M9", 294.218, 125.000],
    ["M9", 294.218, 128.200],
    ["M9", 294.218, 131.400],
    ["M9", 358.505, 118.600],
    ["M9", 358.505, 121.800],
    ["M9", 358.505, 125.000],
    ["M9", 358.505, 128.200],
    ["M9", 358.505, 131.400],
    ["M9", 351.362, 118.600],
    ["M9", 351.362, 121.800],
    ["M9", 351.362, 125.000],
    ["M9", 351.362, 128.200],
    ["M9", 351.362, 131.400],
    ["M9", 344.219, 118.600],
    ["M9", 344.219, 121.800],
    ["M9", 344.219, 125.000],
    ["M9", 344.219, 128.200],
    ["M9", 344.219, 131.400],
    ["M9", 408.506, 118.600],
    ["M9", 408.506, 121.800],
    ["M9", 408.506, 125.000],
    ["M9", 408.506, 128.200],
    ["M9", 408.506, 131.400],
    ["M9", 401.363, 118.600],
    ["M9", 401.363, 121.800],
    ["M9", 401.363, 125.000],
    ["M9", 401.363, 128.200],
    ["M9", 401.363, 131.400],
    ["M9", 394.220, 118.600],
    ["M9", 394.220, 121.800],
    ["M9", 394.220, 125.000],
    ["M9", 394.220, 128.200],
    ["M9", 394.220, 131.400],
    ["M9", 58.499, 168.600],
    ["M9", 58.499, 171.800],
    ["M9", 58.499, 175.000],
    ["M9", 58.499, 178.200],
    ["M9", 58.499, 181.400],
    ["M9", 51.356, 168.600],
    ["M9", 51.356, 171.800],
    ["M9", 51.356, 175.000],
    ["M9", 51.356, 178.200],
    ["M9", 51.356, 181.400],
    ["M9", 44.213, 168.600],
    ["M9", 44.213, 171.800],
    ["M9", 44.213, 175.000],
    ["M9", 44.213, 178.200],
    ["M9", 44.213, 181.400],
    ["M9", 108.500, 168.600],
    ["M9", 108.500, 171.800],
    ["M9", 108.500, 175.000],
    ["M9", 108.500, 178.200],
    ["M9", 108.500, 181.400],
    ["M9", 101.357, 168.600],
    ["M9", 101.357, 171.800],
    ["M9", 101.357, 175.000],
    ["M9", 101.357, 178.200],
    ["M9", 101.357, 181.400],
    ["M9", 94.214, 168.600],
    ["M9", 94.214, 171.800],
    ["M9", 94.214, 175.000],
    ["M9", 94.214, 178.200],
    ["M9", 94.214, 181.400],
    ["M9", 158.501, 168.600],
    ["M9", 158.501, 171.800],
    ["M9", 158.501, 175.000],
    ["M9", 158.501, 178.200],
    ["M9", 158.501, 181.400],
    ["M9", 151.358, 168.600],
    ["M9", 151.358, 171.800],
    ["M9", 151.358, 175.000],
    ["M9", 151.358, 178.200],
    ["M9", 151.358, 181.400],
    ["M9", 144.215, 168.600],
    ["M9", 144.215, 171.800],
    ["M9", 144.215, 175.000],
    ["M9", 144.215, 178.200],
    ["M9", 144.215, 181.400],
    ["M9", 208.502, 168.600],
    ["M9", 208.502, 171.800],
    ["M9", 208.502, 175.000],
    ["M9", 208.502, 178.200],
    ["M9", 208.502, 181.400],
    ["M9", 201.359, 168.600],
    ["M9", 201.359, 171.800],
    ["M9", 201.359, 175.000],
    ["M9", 201.359, 178.200],
    ["M9", 201.359, 181.400],
    ["M9", 194.216, 168.600],
    ["M9", 194.216, 171.800],
    ["M9", 194.216, 175.000],
    ["M9", 194.216, 178.200],
    ["M9", 194.216, 181.400],
    ["M9", 258.503, 168.600],
    ["M9", 258.503, 171.800],
    ["M9", 258.503, 175.000],
    ["M9", 258.503, 178.200],
    ["M9", 258.503, 181.400],
    ["M9", 251.360, 168.600],
    ["M9", 251.360, 171.800],
    ["M9", 251.360, 175.000],
    ["M9", 251.360, 178.200],
    ["M9", 251.360, 181.400],
    ["M9", 244.217, 168.600],
    ["M9", 244.217, 171.800],
    ["M9", 244.217, 175.000],
    ["M9", 244.217, 178.200],
    ["M9", 244.217, 181.400],
    ["M9", 308.504, 168.600],
    ["M9", 308.504, 171.800],
    ["M9", 308.504, 175.000],
    ["M9", 308.504, 178.200],
    ["M9", 308.504, 181.400],
    ["M9", 301.361, 168.600],
    ["M9", 301.361, 171.800],
    ["M9", 301.361, 175.000],
    ["M9", 301.361, 178.200],
    ["M9", 301.361, 181.400],
    ["M9", 294.218, 168.600],
    ["M9", 294.218, 171.800],
    ["M9", 294.218, 175.000],
    ["M9", 294.218, 178.200],
    ["M9", 294.218, 181.400],
    ["M9", 358.505, 168.600],
    ["M9", 358.505, 171.800],
    ["M9", 358.505, 175.000],
    ["M9", 358.505, 178.200],
    ["M9", 358.505, 181.400],
    ["M9", 351.362, 168.600],
    ["M9", 351.362, 171.800],
    ["M9", 351.362, 175.000],
    ["M9", 351.362, 178.200],
    ["M9", 351.362, 181.400],
    ["M9", 344.219, 168.600],
    ["M9", 344.219, 171.800],
    ["M9", 344.219, 175.000],
    ["M9", 344.219, 178.200],
    ["M9", 344.219, 181.400],
    ["M9", 408.506, 168.600],
    ["M9", 408.506, 171.800],
    ["M9", 408.506, 175.000],
    ["M9", 408.506, 178.200],
    ["M9", 408.506, 181.400],
    ["M9", 401.363, 168.600],
    ["M9", 401.363, 171.800],
    ["M9", 401.363, 175.000],
    ["M9", 401.363, 178.200],
    ["M9", 401.363, 181.400],
    ["M9", 394.220, 168.600],
    ["M9", 394.220, 171.800],
    ["M9", 394.220, 175.000],
    ["M9", 394.220, 178.200],
    ["M9", 394.220, 181.400],
    ["M9", 58.499, 218.600],
    ["M9", 58.499, 221.800],
    ["M9", 58.499, 225.000],
    ["M9", 58.499, 228.200],
    ["M9", 58.499, 231.400],
    ["M9", 51.356, 218.600],
    ["M9", 51.356, 221.800],
    ["M9", 51.356, 225.000],
    ["M9", 51.356, 228.200],
    ["M9", 51.356, 231.400],
    ["M9", 44.213, 218.600],
    ["M9", 44.213, 221.800],
    ["M9", 44.213, 225.000],
    ["M9", 44.213, 228.200],
    ["M9", 44.213, 231.400],
    ["M9", 108.500, 218.600],
    ["M9", 108.500, 221.800],
    ["M9", 108.500, 225.000],
    ["M9", 108.500, 228.200],
    ["M9", 108.500, 231.400],
    ["M9", 101.357, 218.600],
    ["M9", 101.357, 221.800],
    ["M9", 101.357, 225.000],
    ["M9", 101.357, 228.200],
    ["M9", 101.357, 231.400],
    ["M9", 94.214, 218.600],
    ["M9", 94.214, 221.800],
    ["M9", 94.214, 225.000],
    ["M9", 94.214, 228.200],
    ["M9", 94.214, 231.400],
    ["M9", 158.501, 218.600],
    ["M9", 158.501, 221.800],
    ["M9", 158.501, 225.000],
    ["M9", 158.501, 228.200],
    ["M9", 158.501, 231.400],
    ["M9", 151.358, 218.600],
    ["M9", 151.358, 221.800],
    ["M9", 151.358, 225.000],
    ["M9", 151.358, 228.200],
    ["M9", 151.358, 231.400],
    ["M9", 144.215, 218.600],
    ["M9", 144.215, 221.800],
    ["M9", 144.215, 225.000],
    ["M9", 144.215, 228.200],
    ["M9", 144.215, 231.400],
    ["M9", 208.502, 218.600],
    ["M9", 208.502, 221.800],
    ["M9", 208.502, 225.000],
    ["M9", 208.502, 228.200],
    ["M9", 208.502, 231.400],
    ["M9", 201.359, 218.600],
    ["M9", 201.359, 221.800],
    ["M9", 201.359, 225.000],
    ["M9", 201.359, 228.200],
    ["M9", 201.359, 231.400],
    ["M9", 194.216, 218.600],
    ["M9", 194.216, 221.800],
    ["M9", 194.216, 225.000],
    ["M9", 194.216, 228.200],
    ["M9", 194.216, 231.400],
    ["M9", 258.503, 218.600],
    ["M9", 258.503, 221.800],
    ["M9", 258.503, 225.000],
    ["M9", 258.503, 228.200],
    ["M9", 258.503, 231.400],
    ["M9", 251.360, 218.600],
    ["M9", 251.360, 221.800],
    ["M9", 251.360, 225.000],
    ["M9", 251.360, 228.200],
    ["M9", 251.360, 231.400],
    ["M9", 244.217, 218.600],
    ["M9", 244.217, 221.800],
    ["M9", 244.217, 225.000],
    ["M9", 244.217, 228.200],
    ["M9", 244.217, 231.400],
    ["M9", 308.504, 218.600],
    ["M9", 308.504, 221.800],
    ["M9", 308.504, 225.000],
    ["M9", 308.504, 228.200],
    ["M9", 308.504, 231.400],
    ["M9", 301.361, 218.600],
    ["M9", 301.361, 221.800],
    ["M9", 301.361, 225.000],
    ["M9", 301.361, 228.200],
    ["M9", 301.361, 231.400],
    ["M9", 294.218, 218.600],
    ["M9", 294.218, 221.800],
    ["M9", 294.218, 225.000],
    ["M9", 294.218, 228.200],
    ["M9", 294.218, 231.400],
    ["M9", 358.505, 218.600],
    ["M9", 358.505, 221.800],
    ["M9", 358.505, 225.000],
    ["M9", 358.505, 228.200],
    ["M9", 358.505, 231.400],
    ["M9", 351.362, 218.600],
    ["M9", 351.362, 221.800],
    ["M9", 351.362, 225.000],
    ["M9", 351.362, 228.200],
    ["M9", 351.362, 231.400],
    ["M9", 344.219, 218.600],
    ["M9", 344.219, 221.800],
    ["M9", 344.219, 225.000],
    ["M9", 344.219, 228.200],
    ["M9", 344.219, 231.400],
    ["M9", 408.506, 218.600],
    ["M9", 408.506, 221.800],
    ["M9", 408.506, 225.000],
    ["M9", 408.506, 228.200],
    ["M9", 408.506, 231.400],
    ["M9", 401.363, 218.600],
    ["M9", 401.363, 221.800],
    ["M9", 401.363, 225.000],
    ["M9", 401.363, 228.200],
    ["M9", 401.363, 231.400],
    ["M9", 394.220, 218.600],
    ["M9", 394.220, 221.800],
    ["M9", 394.220, 225.000],
    ["M9", 394.220, 228.200],
    ["M9", 394.220, 231.400],
    ["M9", 58.499, 268.600],
    ["M9", 58.499, 271.800],
    ["M9", 58.499, 275.000],
    ["M9", 58.499, 278.200],
    ["M9", 58.499, 281.400],
    ["M9", 51.356, 268.600],
    ["M9", 51.356, 271.800],
    ["M9", 51.356, 275.000],
    ["M9", 51.356, 278.200],
    ["M9", 51.356, 281.400],
    ["M9", 44.213, 268.600],
    ["M9", 44.213, 271.800],
    ["M9", 44.213, 275.000],
    ["M9", 44.213, 278.200],
    ["M9", 44.213, 281.400],
    ["M9", 108.500, 268.600],
    ["M9", 108.500, 271.800],
    ["M9", 108.500, 275.000],
    ["M9", 108.500, 278.200],
    ["M9", 108.500, 281.400],
    ["M9", 101.357, 268.600],
    ["M9", 101.357, 271.800],
    ["M9", 101.357, 275.000],
    ["M9", 101.357, 278.200],
    ["M9", 101.357, 281.400],
    ["M9", 94.214, 268.600],
    ["M9", 94.214, 271.800],
    ["M9", 94.214, 275.000],
    ["M9", 94.214, 278.200],
    ["M9", 94.214, 281.400],
    ["M9", 158.501, 268.600],
    ["M9", 158.501, 271.800],
    ["M9", 158.501, 275.000],
    ["M9", 158.501, 278.200],
    ["M9", 158.501, 281.400],
    ["M9", 151.358, 268.600],
    ["M9", 151.358, 271.800],
    ["M9", 151.358, 275.000],
    ["M9", 151.358, 278.200],
    ["M9", 151.358, 281.400],
    ["M9", 144.215, 268.600],
    ["M9", 144.215, 271.800],
    ["M9", 144.215, 275.000],
    ["M9", 144.215, 278.200],
    ["M9", 144.215, 281.400],
    ["M9", 208.502, 268.600],
    ["M9", 208.502, 271.800],
    ["M9", 208.502, 275.000],
    ["M9", 208.502, 278.200],
    ["M9", 208.502, 281.400],
    ["M9", 201.359, 268.600],
    ["M9", 201.359, 271.800],
    ["M9", 201.359, 275.000],
    ["M9", 201.359, 278.200],
    ["M9", 201.359, 281.400],
    ["M9", 194.216, 268.600],
    ["M9", 194.216, 271.800],
    ["M9", 194.216, 275.000],
    ["M9", 194.216, 278.200],
    ["M9", 194.216, 281.400],
    ["M9", 258.503, 268.600],
    ["M9", 258.503, 271.800],
    ["M9", 258.503, 275.000],
    ["M9", 258.503, 278.200],
    ["M9", 258.503, 281.400],
    ["M9", 251.360, 268.600],
    ["M9", 251.360, 271.800],
    ["M9", 251.360, 275.000],
    ["M9", 251.360, 278.200],
    ["M9", 251.360, 281.400],
    ["M9", 244.217, 268.600],
    ["M9", 244.217, 271.800],
    ["M9", 244.217, 275.000],
    ["M9", 244.217, 278.200],
    ["M9", 244.217, 281.400],
    ["M9", 308.504, 268.600],
    ["M9", 308.504, 271.800],
    ["M9", 308.504, 275.000],
    ["M9", 308.504, 278.200],
    ["M9", 308.504, 281.400],
    ["M9", 301.361, 268.600],
    ["M9", 301.361, 271.800],
    ["M9", 301.361, 275.000],
    ["M9", 301.361, 278.200],
    ["M9", 301.361, 281.400],
    ["M9", 294.218, 268.600],
    ["M9", 294.218, 271.800],
    ["M9", 294.218, 275.000],
    ["M9", 294.218, 278.200],
    ["M9", 294.218, 281.400],
    ["M9", 358.505, 268.600],
    ["M9", 358.505, 271.800],
    ["M9", 358.505, 275.000],
    ["M9", 358.505, 278.200],
    ["M9", 358.505, 281.400],
    ["M9", 351.362, 268.600],
    ["M9", 351.362, 271.800],
    ["M9", 351.362, 275.000],
    ["M9", 351.362, 278.200],
    ["M9", 351.362, 281.400],
    ["M9", 344.219, 268.600],
    ["M9", 344.219, 271.800],
    ["M9", 344.219, 275.000],
    ["M9", 344.219, 278.200],
    ["M9", 344.219, 281.400],
    ["M9", 408.506, 268.600],
    ["M9", 408.506, 271.800],
    ["M9", 408.506, 275.000],
    ["M9", 408.506, 278.200],
    ["M9", 408.506, 281.400],
    ["M9", 401.363, 268.600],
    ["M9", 401.363, 271.800],
    ["M9", 401.363, 275.000],
    ["M9", 401.363, 278.200],
    ["M9", 401.363, 281.400],
    ["M9", 394.220, 268.600],
    ["M9", 394.220, 271.800],
    ["M9", 394.220, 275.000],
    ["M9", 394.220, 278.200],
    ["M9", 394.220, 281.400],
]
VSS = [
    ["M9", 33.499, 43.600],
    ["M9", 33.499, 46.800],
    ["M9", 33.499, 50.000],
    ["M9", 33.499, 53.200],
    ["M9", 33.499, 56.400],
    ["M9", 26.356, 43.600],
    ["M9", 26.356, 46.800],
    ["M9", 26.356, 50.000],
    ["M9", 26.356, 53.200],
    ["M9", 26.356, 56.400],
    ["M9", 19.213, 43.600],
    ["M9", 19.213, 46.800],
    ["M9", 19.213, 50.000],
    ["M9", 19.213, 53.200],
    ["M9", 19.213, 56.400],
    ["M9", 83.500, 43.600],
    ["M9", 83.500, 46.800],
    ["M9", 83.500, 50.000],
    ["M9", 83.500, 53.200],
    ["M9", 83.500, 56.400],
    ["M9", 76.357, 43.600],
    ["M9", 76.357, 46.800],
    ["M9", 76.357, 50.000],
    ["M9", 76.357, 53.200],
    ["M9", 76.357, 56.400],
    ["M9", 69.214, 43.600],
    ["M9", 69.214, 46.800],
    ["M9", 69.214, 50.000],
    ["M9", 69.214, 53.200],
    ["M9", 69.214, 56.400],
    ["M9", 133.501, 43.600],
    ["M9", 133.501, 46.800],
    ["M9", 133.501, 50.000],
    ["M9", 133.501, 53.200],
    ["M9", 133.501, 56.400],
    ["M9", 126.358, 43.600],
    ["M9", 126.358, 46.800],
    ["M9", 126.358, 50.000],
    ["M9", 126.358, 53.200],
    ["M9", 126.358, 56.400],
    ["M9", 119.215, 43.600],
    ["M9", 119.215, 46.800],
    ["M9", 119.215, 50.000],
    ["M9", 119.215, 53.200],
    ["M9", 119.215, 56.400],
    ["M9", 183.502, 43.600],
    ["M9", 183.502, 46.800],
    ["M9", 183.502, 50.000],
    ["M9", 183.502, 53.200],
    ["M9", 183.502, 56.400],
    ["M9", 176.359, 43.600],
    ["M9", 176.359, 46.800],
    ["M9", 176.359, 50.000],
    ["M9", 176.359, 53.200],
    ["M9", 176.359, 56.400],
    ["M9", 169.216, 43.600],
    ["M9", 169.216, 46.800],
    ["M9", 169.216, 50.000],
    ["M9", 169.216, 53.200],
    ["M9", 169.216, 56.400],
    ["M9", 233.503, 43.600],
    ["M9", 233.503, 46.800],
    ["M9", 233.503, 50.000],
    ["M9", 233.503, 53.200],
    ["M9", 233.503, 56.400],
    ["M9", 226.360, 43.600],
    ["M9", 226.360, 46.800],
    ["M9", 226.360, 50.000],
    ["M9", 226.360, 53.200],
    ["M9", 226.360, 56.400],
    ["M9", 219.217, 43.600],
    ["M9", 219.217, 46.800],
    ["M9", 219.217, 50.000],
    ["M9", 219.217, 53.200],
    ["M9", 219.217, 56.400],
    ["M9", 283.504, 43.600],
    ["M9", 283.504, 46.800],
    ["M9", 283.504, 50.000],
    ["M9", 283.504, 53.200],
    ["M9", 283.504, 56.400],
    ["M9", 276.361, 43.600],
    ["M9", 276.361, 46.800],
    ["M9", 276.361, 50.000],
    ["M9", 276.361, 53.200],
    ["M9", 276.361, 56.400],
    ["M9", 269.218, 43.600],
    ["M9", 269.218, 46.800],
    ["M9", 269.218, 50.000],
    ["M9", 269.218, 53.200],
    ["M9", 269.218, 56.400],
    ["M9", 333.505, 43.600],
    ["M9", 333.505, 46.800],
    ["M9", 333.505, 50.000],
    ["M9", 333.505, 53.200],
    ["M9", 333.505, 56.400],
    ["M9", 326.362, 43.600],
    ["M9", 326.362, 46.800],
    ["M9", 326.362, 50.000],
    ["M9", 326.362, 53.200],
    ["M9", 326.362, 56.400],
    ["M9", 319.219, 43.600],
    ["M9", 319.219, 46.800],
    ["M9", 319.219, 50.000],
    ["M9", 319.219, 53.200],
    ["M9", 319.219, 56.400],
    ["M9", 383.506, 43.600],
    ["M9", 383.506, 46.800],
    ["M9", 383.506, 50.000],
    ["M9", 383.506, 53.200],
    ["M9", 383.506, 56.400],
    ["M9", 376.363, 43.600],
    ["M9", 376.363, 46.800],
    ["M9", 376.363, 50.000],
    ["M9", 376.363, 53.200],
    ["M9", 376.363, 56.400],
    ["M9", 369.220, 43.600],
    ["M9", 369.220, 46.800],
    ["M9", 369.220, 50.000],
    ["M9", 369.220, 53.200],
    ["M9", 369.220, 56.400],
    ["M9", 33.499, 93.600],
    ["M9", 33.499, 96.800],
    ["M9", 33.499, 100.000],
    ["M9", 33.499, 103.200],
    ["M9", 33.499, 106.400],
    ["M9", 26.356, 93.600],
    ["M9", 26.356, 96.800],
    ["M9", 26.356, 100.000],
    ["M9", 26.356, 103.200],
    ["M9", 26.356, 106.400],
    ["M9", 19.213, 93.600],
    ["M9", 19.213, 96.800],
    ["M9", 19.213, 100.000],
    ["M9", 19.213, 103.200],
    ["M9", 19.213, 106.400],
    ["M9", 83.500, 93.600],
    ["M9", 83.500, 96.800],
    ["M9", 83.500, 100.000],
    ["M9", 83.500, 103.200],
    ["M9", 83.500, 106.400],
    ["M9", 76.357, 93.600],
    ["M9", 76.357, 96.800],
    ["M9", 76.357, 100.000],
    ["M9", 76.357, 103.200],
    ["M9", 76.357, 106.400],
    ["M9", 69.214, 93.600],
    ["M9", 69.214, 96.800],
    ["M9", 69.214, 100.000],
    ["M9", 69.214, 103.200],
    ["M9", 69.214, 106.400],
    ["M9", 133.501, 93.600],
    ["M9", 133.501, 96.800],
    ["M9", 133.501, 100.000],
    ["M9", 133.501, 103.200],
    ["M9", 133.501, 106.400],
    ["M9", 126.358, 93.600],
    ["M9", 126.358, 96.800],
    ["M9", 126.358, 100.000],
    ["M9", 126.358, 103.200],
    ["M9", 126.358, 106.400],
    ["M9", 119.215, 93.600],
    ["M9", 119.215, 96.800],
    ["M9", 119.215, 100.000],
    ["M9", 119.215, 103.200],
    ["M9", 119.215, 106.400],
    ["M9", 183.502, 93.600],
    ["M9", 183.502, 96.800],
    ["M9", 183.502, 100.000],
    ["M9", 183.502, 103.200],
    ["M9", 183.502, 106.400],
    ["M9", 176.359, 93.600],
    ["M9", 176.359, 96.800],
    ["M9", 176.359, 100.000],
    ["M9", 176.359, 103.200],
    ["M9", 176.359, 106.400],
    ["M9", 169.216, 93.600],
    ["M9", 169.216, 96.800],
    ["M9", 169.216, 100.000],
    ["M9", 169.216, 103.200],
    ["M9", 169.216, 106.400],
    ["M9", 233.503, 93.600],
    ["M9", 233.503, 96.800],
    ["M9", 233.503, 100.000],
    ["M9", 233.503, 103.200],
    ["M9", 233.503, 106.400],
    ["M9", 226.360, 93.600],
    ["M9", 226.360, 96.800],
    ["M9", 226.360, 100.000],
    ["M9", 226.360, 103.200],
    ["M9", 226.360, 106.400],
    ["M9", 219.217, 93.600],
    ["M9", 219.217, 96.800],
    ["M9", 219.217, 100.000],
    ["M9", 219.217, 103.200],
    ["M9", 219.217, 106.400],
    ["M9", 283.504, 93.600],
    ["M9", 283.504, 96.800],
    ["M9", 283.504, 100.000],
    ["M9", 283.504, 103.200],
    ["M9", 283.504, 106.400],
    ["M9", 276.361, 93.600],
    ["M9", 276.361, 96.800],
    ["M9", 276.361, 100.000],
    ["M9", 276.361, 103.200],
    ["M9", 276.361, 106.400],
    ["M9", 269.218, 93.600],
    ["M9", 269.218, 96.800],
    ["M9", 269.218, 100.000],
    ["M9", 269.218, 103.200],
    ["M9", 269.218, 106.400],
    ["M9", 333.505, 93.600],
    ["M9", 333.505, 96.800],
    ["M9", 333.505, 100.000],
    ["M9", 333.505, 103.200],
    ["M9", 333.505, 106.400],
    ["M9", 326.362, 93.600],
    ["M9", 326.362, 96.800],
    ["M9", 326.362, 100.000],
    ["M9", 326.362, 103.200],
    ["M9", 326.362, 106.400],
    ["M9", 319.219, 93.600],
    ["M9", 319.219, 96.800],
    ["M9", 319.219, 100.000],
    ["M9", 319.219, 103.200],
    ["M9", 319.219, 106.400],
    ["M9", 383.506, 93.600],
    ["M9", 383.506, 96.800],
    ["M9", 383.506, 100.000],
    ["M9", 383.506, 103.200],
    ["M9", 383.506, 106.400],
    ["M9", 376.363, 93.600],
    ["M9", 376.363, 96.800],
    ["M9", 376.363, 100.000],
    ["M9", 376.363, 103.200],
    ["M9", 376.363, 106.400],
    ["M9", 369.220, 93.600],
    ["M9", 369.220, 96.800],
    ["M9", 369.220, 100.000],
    ["M9", 369.220, 103.200],
    ["M9", 369.220, 106.400],
    ["M9", 33.499, 143.600],
    ["M9", 33.499, 146.800],
    ["M9", 33.499, 150.000],
    ["M9", 33.499, 153.200],
    ["M9", 33.499, 156.400],
    ["M9", 26.356, 143.600],
    ["M9", 26.356, 146.800],
    ["M9", 26.356, 150.000],
    ["M9", 26.356, 153.200],
    ["M9", 26.356, 156.400],
    ["M9", 19.213, 143.600],
    ["M9", 19.213, 146.800],
    ["M9", 19.213, 150.000],
    ["M9", 19.213, 153.200],
    ["M9", 19.213, 156.400],
    ["M9", 83.500, 143.600],
    ["M9", 83.500, 146.800],
    ["M9", 83.500, 150.000],
    ["M9", 83.500, 153.200],
    ["M9", 83.500, 156.400],
    ["M9", 76.357, 143.600],
    ["M9", 76.357, 146.800],
    ["M9", 76.357, 150.000],
    ["M9", 76.357, 153.200],
    ["M9", 76.357, 156.400],
    ["M9", 69.214, 143.600],
    ["M9", 69.214, 146.800],
    ["M9", 69.214, 150.000],
    ["M9", 69.214, 153.200],
    ["M9", 69.214, 156.400],
    ["M9", 133.501, 143.600],
    ["M9", 133.501, 146.800],
    ["M9", 133.501, 150.000],
    ["M9", 133.501, 153.200],
    ["M9", 133.501, 156.400],
    ["M9", 126.358, 143.600],
    ["M9", 126.358, 146.800],
    ["M9", 126.358, 150.000],
    ["M9", 126.358, 153.200],
    ["M9", 126.358, 156.400],
    ["M9", 119.215, 143.600],
    ["M9", 119.215, 146.800],
    ["M9", 119.215, 150.000],
    ["M9", 119.215, 153.200],
    ["M9", 119.215, 156.400],
    ["M9", 183.502, 143.600],
    ["M9", 183.502, 146.800],
    ["M9", 183.502, 150.000],
    ["M9", 183.502, 153.200],
    ["M9", 183.502, 156.400],
    ["M9", 176.359, 143.600],
    ["M9", 176.359, 146.800],
    ["M9", 176.359, 150.000],
    ["M9", 176.359, 153.200],
    ["M9", 176.359, 156.400],
    ["M9", 169.216, 143.600],
    ["M9", 169.216, 146.800],
    ["M9", 169.216, 150.000],
    ["M9", 169.216, 153.200],
    ["M9", 169.216, 156.400],
    ["M9", 233.503, 143.600],
    ["M9", 233.503, 146.800],
    ["M9", 233.503, 150.000],
    ["M9", 233.503, 153.200],
    ["M9", 233.503, 156.400],
    ["M9", 226.360, 143.600],
    ["M9", 226.360, 146.800],
    ["M9", 226.360, 150.000],
    ["M9", 226.360, 153.200],
    ["M9", 226.360, 156.400],
    ["M9", 219.217, 143.600],
    ["M9", 219.217, 146.800],
    ["M9", 219.217, 150.000],
    ["M9", 219.217, 153.200],
    ["M9", 219.217, 156.400],
    ["M9", 283.504, 143.600],
    ["M9", 283.504, 146.800],
    ["M9", 283.504, 150.000],
    ["M9", 283.504, 153.200],
    ["M9", 283.504, 156.400],
    ["M9", 276.361, 143.600],
    ["M9", 276.361, 146.800],
    ["M9", 276.361, 150.000],
    ["M9", 276.361, 153.200],
    ["M9", 276.361, 156.400],
    ["M9", 269.218, 143.600],
    ["M9", 269.218, 146.800],
    ["M9", 269.218, 150.000],
    ["M9", 269.218, 153.200],
    ["M9", 269.218, 156.400],
    ["M9", 333.505, 143.600],
    ["M9", 333.505, 146.800],
    ["M9", 333.505, 150.000],
    ["M9", 333.505, 153.200],
    ["M9", 333.505, 156.400],
    ["M9", 326.362, 143.600],
    ["M9", 326.362, 146.800],
    ["M9", 326.362, 150.000],
    ["M9", 326.362, 153.200],
    ["M9", 326.362, 156.400],
    ["M9", 319.219, 143.600],
    ["M9", 319.219, 146.800],
    ["M9", 319.219, 150.000],
    ["M9", 319.219, 153.200],
    ["M9", 319.219, 156.400],
    ["M9", 383.506, 143.600],
    ["M9", 383.506, 146.800],
    ["M9", 383.506, 150.000],
    ["M9", 383.506, 153.200],
    ["M9", 383.506, 156.400],
    ["M9", 376.363, 143.600],
    ["M9", 376.363, 146.800],
    ["M9", 376.363, 150.000],
    ["M9", 376.363, 153.200],
    ["M9", 376.363, 156.400],
    ["M9", 369.220, 143.600],
    ["M9", 369.220, 146.800],
    ["M9", 369.220, 150.000],
    ["M9", 369.220, 153.200],
    ["M9", 369.220, 156.400],
    ["M9", 33.499, 193.600],
    ["M9", 33.499, 196.800],
    ["M9", 33.499, 200.000],
    ["M9", 33.499, 203.200],
    ["M9", 33.499, 206.400],
    ["M9", 26.356, 193.600],
    ["M9", 26.356, 196.800],
    ["M9", 26.356, 200.000],
    ["M9", 26.356, 203.200],
    ["M9", 26.356, 206.400],
    ["M9", 19.213, 193.600],
    ["M9", 19.213, 196.800],
    ["M9", 19.213, 200.000],
    ["M9", 19.213, 203.200],
    ["M9", 19.213, 206.400],
    ["M9", 83.500, 193.600],
    ["M9", 83.500, 196.800],
    ["M9", 83.500, 200.000],
    ["M9", 83.500, 203.200],
    ["M9", 83.500, 206.400],
    ["M9", 76.357, 193.600],
    ["M9", 76.357, 196.800],
    ["M9", 76.357, 200.000],
    ["M9", 76.357, 203.200],
    ["M9", 76.357, 206.400],
    ["M9", 69.214, 193.600],
    ["M9", 69.214, 196.800],
    ["M9", 69.214, 200.000],
    ["M9", 69.214, 203.200],
    ["M9", 69.214, 206.400],
    ["M9", 133.501, 193.600],
    ["M9", 133.501, 196.800],
    ["M9", 133.501, 200.000],
    ["M9", 133.501, 203.200],
    ["M9", 133.501, 206.400],
    ["M9", 126.358, 193.600],
    ["M9", 126.358, 196.800],
    ["M9", 126.358, 200.000],
    ["M9", 126.358, 203.200],
    ["M9", 126.358, 206.400],
    ["M9", 119.215, 193.600],
    ["M9", 119.215, 196.800],
    ["M9", 119.215, 200.000],
    ["M9", 119.215, 203.200],
    ["M9", 119.215, 206.400],
    ["M9", 183.502, 193.600],
    ["M9", 183.502, 196.800],
    ["M9", 183.502, 200.000],
    ["M9", 183.502, 203.200],
    ["M9", 183.502, 206.400],
    ["M9", 176.359, 193.600],
    ["M9", 176.359, 196.800],
    ["M9", 176.359, 200.000],
    ["M9", 176.359, 203.200],
    ["M9", 176.359, 206.400],
    ["M9", 169.216, 193.600],
    ["M9", 169.216, 196.800],
    ["M9", 169.216, 200.000],
    ["M9", 169.216, 203.200],
    ["M9", 169.216, 206.400],
    ["M9", 233.503, 193.600],
    ["M9", 233.503, 196.800],
    ["M9", 233.503, 200.000],
    ["M9", 233.503, 203.200],
    ["M9", 233.503, 206.400],
    ["M9", 226.360, 193.600],
    ["M9", 226.360, 196.800],
    ["M9", 226.360, 200.000],
    ["M9", 226.360, 203.200],
    ["M9", 226.360, 206.400],
    ["M9", 219.217, 193.600],
    ["M9", 219.217, 196.800],
    ["M9", 219.217, 200.000],
    ["M9", 219.217, 203.200],
    ["M9", 219.217, 206.400],
    ["M9", 283.504, 193.600],
    ["M9", 283.504, 196.800],
    ["M9", 283.504, 200.000],
    ["M9", 283.504, 203.200],
    ["M9", 283.504, 206.400],
    ["M9", 276.361, 193.600],
    ["M9", 276.361, 196.800],
    ["M9", 276.361, 200.000],
    ["M9", 276.361, 203.200],
    ["M9", 276.361, 206.400],
    ["M9", 269.218, 193.600],
    ["M9", 269.218, 196.800],
    ["M9", 269.218, 200.000],
    ["M9", 269.218, 203.200],
    ["M9", 269.218, 206.400],
    ["M9", 333.505, 193.600],
    ["M9", 333.505, 196.800],
    ["M9", 333.505, 200.000],
    ["M9", 333.505, 203.200],
    ["M9", 333.505, 206.400],
    ["M9", 326.362, 193.600],
    ["M9", 326.362, 196.800],
    ["M9", 326.362, 200.000],
    ["M9", 326.362, 203.200],
    ["M9", 326.362, 206.400],
    ["M9", 319.219, 193.600],
    ["M9", 319.219, 196.800],
    ["M9", 319.219, 200.000],
    ["M9", 319.219, 203.200],
    ["M9", 319.219, 206.400],
    ["M9", 383.506, 193.600],
    ["M9", 383.506, 196.800],
    ["M9", 383.506, 200.000],
    ["M9", 383.506, 203.200],
    ["M9", 383.506, 206.400],
    ["M9", 376.363, 193.600],
    ["M9", 376.363, 196.800],
    ["M9", 376.363, 200.000],
    ["M9", 376.363, 203.200],
    ["M9", 376.363, 206.400],
    ["M9", 369.220, 193.600],
    ["M9", 369.220, 196.800],
    ["M9", 369.220, 200.000],
    ["M9", 369.220, 203.200],
    ["M9", 369.220, 206.400],
    ["M9", 33.499, 243.600],
    ["M9", 33.499, 246.800],
    ["M9", 33.499, 250.000],
    ["M9", 33.499, 253.200],
    ["M9", 33.499, 256.400],
    ["M9", 26.356, 243.600],
    ["M9", 26.356, 246.800],
    ["M9", 26.356, 250.000],
    ["M9", 26.356, 253.200],
    ["M9", 26.356, 256.400],
    ["M9", 19.213, 243.600],
    ["M9", 19.213, 246.800],
    ["M9", 19.213, 250.000],
    ["M9", 19.213, 253.200],
    ["M9", 19.213, 256.400],
    ["M9", 83.500, 243.600],
    ["M9", 83.500, 246.800],
    ["M9", 83.500, 250.000],
    ["M9", 83.500, 253.200],
    ["M9", 83.500, 256.400],
    ["M9", 76.357, 243.600],
    ["M9", 76.357, 246.800],
    ["M9", 76.357, 250.000],
    ["M9", 76.357, 253.200],
    ["M9", 76.357, 256.400],
    ["M9", 69.214, 243.600],
    ["M9", 69.214, 246.800],
    ["M9", 69.214, 250.000],
    ["M9", 69.214, 253.200],
    ["M9", 69.214, 256.400],
    ["M9", 133.501, 243.600],
    ["M9", 133.501, 246.800],
    ["M9", 133.501, 250.000],
    ["M9", 133.501, 253.200],
    ["M9", 133.501, 256.400],
    ["M9", 126.358, 243.600],
    ["M9", 126.358, 246.800],
    ["M9", 126.358, 250.000],
    ["M9", 126.358, 253.200],
    ["M9", 126.358, 256.400],
    ["M9", 119.215, 243.600],
    ["M9", 119.215, 246.800],
    ["M9", 119.215, 250.000],
    ["M9", 119.215, 253.200],
    ["M9", 119.215, 256.400],
    ["M9", 183.502, 243.600],
    ["M9", 183.502, 246.800],
    ["M9", 183.502, 250.000],
    ["M9", 183.502, 253.200],
    ["M9", 183.502, 256.400],
    ["M9", 176.359, 243.600],
    ["M9", 176.359, 246.800],
    ["M9", 176.359, 250.000],
    ["M9", 176.359, 253.200],
    ["M9", 176.359, 256.400],
    ["M9", 169.216, 243.600],
    ["M9", 169.216, 246.800],
    ["M9", 169.216, 250.000],
    ["M9", 169.216, 253.200],
    ["M9", 169.216, 256.400],
    ["M9", 233.503, 243.600],
    ["M9", 233.503, 246.800],
    ["M9", 233.503, 250.000],
    ["M9", 233.503, 253.200],
    ["M9", 233.503, 256.400],
    ["M9", 226.360, 243.600],
    ["M9", 226.360, 246.800],
    ["M9", 226.360, 250.000],
    ["M9", 226.360, 253.200],
    ["M9", 226.360, 256.400],
    ["M9", 219.217, 243.600],
    ["M9", 219.217, 246.800],
    ["M9", 219.217, 250.000],
    ["M9", 219.217, 253.200],
    ["M9", 219.217, 256.400],
    ["M9", 283.504, 243.600],
    ["M9", 283.504, 246.800],
    ["M9", 283.504, 250.000],
    ["M9", 283.504, 253.200],
    ["M9", 283.504, 256.400],
    ["M9", 276.361, 243.600],
    ["M9", 276.361, 246.800],
    ["M9", 276.361, 250.000],
    ["M9", 276.361, 253.200],
    ["M9", 276.361, 256.400],
    ["M9", 269.218, 243.600],
    ["M9", 269.218, 246.800],
    ["M9", 269.218, 250.000],
    ["M9", 269.218, 253.200],
    ["M9", 269.218, 256.400],
    ["M9", 333.505, 243.600],
    ["M9", 333.505, 246.800],
    ["M9", 333.505, 250.000],
    ["M9", 333.505, 253.200],
    ["M9", 333.505, 256.400],
    ["M9", 326.362, 243.600],
    ["M9", 326.362, 246.800],
    ["M9", 326.362, 250.000],
    ["M9", 326.362, 253.200],
    ["M9", 326.362, 256.400],
    ["M9", 319.219, 243.600],
    ["M9", 319.219, 246.800],
    ["M9", 319.219, 250.000],
    ["M9", 319.219, 253.200],
    ["M9", 319.219, 256.400],
    ["M9", 383.506, 243.600],
    ["M9", 383.506, 246.800],
    ["M9", 383.506, 250.000],
    ["M9", 383.506, 253.200],
    ["M9", 383.506, 256.400],
    ["M9", 376.363, 243.600],
    ["M9", 376.363, 246.800],
    ["M9", 376.363, 250.000],
    ["M9", 376.363, 253.200],
    ["M9", 376.363, 256.400],
    ["M9", 369.220, 243.600],
    ["M9", 369.220, 246.800],
    ["M9", 369.220, 250.000],
    ["M9", 369.220, 253.200],
    ["M9", 369.220, 256.400],
    ["M9", 33.499, 293.600],
    ["M9", 33.499, 296.800],
    ["M9", 33.499, 300.000],
    ["M9", 33.499, 303.200],
    ["M9", 33.499, 306.400],
    ["M9", 26.356, 293.600],
    ["M9", 26.356, 296.800],
    ["M9", 26.356, 300.000],
    ["M9", 26.356, 303.200],
    ["M9", 26.356, 306.400],
    ["M9", 19.213, 293.600],
    ["M9", 19.213, 296.800],
    ["M9", 19.213, 300.000],
    ["M9", 19.213, 303.200],
    ["M9", 19.213, 306.400],
    ["M9", 83.500, 293.600],
    ["M9", 83.500, 296.800],
    ["M9", 83.500, 300.000],
    ["M9", 83.500, 303.200],
    ["M9", 83.500, 306.400],
    ["M9", 76.357, 293.600],
    ["M9", 76.357, 296.800],
    ["M9", 76.357, 300.000],
    ["M9", 76.357, 303.200],
    ["M9", 76.357, 306.400],
    ["M9", 69.214, 293.600],
    ["M9", 69.214, 296.800],
    ["M9", 69.214, 300.000],
    ["M9", 69.214, 303.200],
    ["M9", 69.214, 306.400],
    ["M9", 133.501, 293.600],
    ["M9", 133.501, 296.800],
    ["M9", 133.501, 300.000],
    ["M9", 133.501, 303.200],
    ["M9", 133.501, 306.400],
    ["M9", 126.358, 293.600],
    ["M9", 126.358, 296.800],
    ["M9", 126.358, 300.000],
    ["M9", 126.358, 303.200],
    ["M9", 126.358, 306.400],
    ["M9", 119.215, 293.600],
    ["M9", 119.215, 296.800],
    ["M9", 119.215, 300.000],
    ["M9", 119.215, 303.200],
    ["M9", 119.215, 306.400],
    ["M9", 183.502, 293.600],
    ["M9", 183.502, 296.800],
    ["M9", 183.502, 300.000],
    ["M9", 183.502, 303.200],
    ["M9", 183.502, 306.400],
    ["M9", 176.359, 293.600],
    ["M9", 176.359, 296.800],
    ["M9", 176.359, 300.000],
    ["M9", 176.359, 303.200],
    ["M9", 176.359, 306.400],
    ["M9", 169.216, 293.600],
    ["M9", 169.216, 296.800],
    ["M9", 169.216, 300.000],
    ["M9", 169.216, 303.200],
    ["M9", 169.216, 306.400],
    ["M9", 233.503, 293.600],
    ["M9", 233.503, 296.800],
    ["M9", 233.503, 300.000],
    ["M9", 233.503, 303.200],
    ["M9", 233.503, 306.400],
    ["M9", 226.360, 293.600],
    ["M9", 226.360, 296.800],
    ["M9", 226.360, 300.000],
    ["M9", 226.360, 303.200],
    ["M9", 226.360, 306.400],
    ["M9", 219.217, 293.600],
    ["M9", 219.217, 296.800],
    ["M9", 219.217, 300.000],
    ["M9", 219.217, 303.200],
    ["M9", 219.217, 306.400],
    ["M9", 283.504, 293.600],
    ["M9", 283.504, 296.800],
    ["M9", 283.504, 300.000],
    ["M9", 283.504, 303.200],
    ["M9", 283.504, 306.400],
    ["M9", 276.361, 293.600],
    ["M9", 276.361, 296.800],
    ["M9", 276.361, 300.000],
    ["M9", 276.361, 303.200],
    ["M9", 276.361, 306.400],
    ["M9", 269.218, 293.600],
    ["M9", 269.218, 296.800],
    ["M9", 269.218, 300.000],
    ["M9", 269.218, 303.200],
    ["M9", 269.218, 306.400],
    ["M9", 333.505, 293.600],
    ["M9", 333.505, 296.800],
    ["M9", 333.505, 300.000],
    ["M9", 333.505, 303.200],
    ["M9", 333.505, 306.400],
    ["M9", 326.362, 293.600],
    ["M9", 326.362, 296.800],
    ["M9", 326.362, 300.000],
    ["M9", 326.362, 303.200],
    ["M9", 326.362, 306.400],
    ["M9", 319.219, 293.600],
    ["M9", 319.219, 296.800],
    ["M9", 319.219, 300.000],
    ["M9", 319.219, 303.200],
    ["M9", 319.219, 306.400],
    ["M9", 383.506, 293.600],
    ["M9", 383.506, 296.800],
    ["M9", 383.506, 300.000],
    ["M9", 383.506, 303.200],
    ["M9", 383.506, 306.400],
    ["M9", 376.363, 293.600],
    ["M9", 376.363, 296.800],
    ["M9", 376.363, 300.000],
    ["M9", 376.363, 303.200],
    ["M9", 376.363, 306.400],
    ["M9", 369.220, 293.600],
    ["M9", 369.220, 296.800],
    ["M9", 369.220, 300.000],
    ["M9", 369.220, 303.200],
    ["M9", 369.220, 306.400],
]
