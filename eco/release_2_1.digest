# digest of the release 2.1 layout's DEF by section (count, sha256), without comment lines
# written by scripts/layout_digest.py from the layout of the release 2.1 closing run, a fresh clone of 9eff826
DIEAREA            1 0dce210e821ff11d80b9e3f0bcce4c7c2879fb3432dd9bbadc3b298db8129201
ROW              516 c62e8eb4ac9b27bcf6c5353cc6bae2d385b79a6971e21db28b721a56b363d3d7
TRACKS            14 ede6c66274f687854520db25ad6b53811addcc9520e9fdc18ad45b67b1f433ef
VIAS              17 56787818a869860be44dae427f448df15831f05321a5a38faeaf8b01052cc4c7
COMPONENTS    113977 4b3dfbea0d636f0b855c09468c7d7a97b2bec423e8ea0c46125942d0ea6ea336
PINS             233 7a89d7c67370ffde1bccc8aab3041174fa40344ea74c5be134775fc16d2d7847
SPECIALNETS        2 37cd30bcdeca29e4f1c30129947ea09436ebf27cd0ad257f1063f732bbe2a319
NETS           42006 0bd4403d778bd7ac4028e06bdce3b8cdd2812b475dde967c8411f9d4f23c6a88
