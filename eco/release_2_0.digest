# digest of the release 2.0 layout's DEF by section (count, sha256), without comment lines
# written by scripts/layout_digest.py from the layout of the release 2.0 closing run, a fresh clone of 9740cba
DIEAREA            1 0dce210e821ff11d80b9e3f0bcce4c7c2879fb3432dd9bbadc3b298db8129201
ROW              516 c62e8eb4ac9b27bcf6c5353cc6bae2d385b79a6971e21db28b721a56b363d3d7
TRACKS            14 ede6c66274f687854520db25ad6b53811addcc9520e9fdc18ad45b67b1f433ef
VIAS              17 56787818a869860be44dae427f448df15831f05321a5a38faeaf8b01052cc4c7
COMPONENTS    113715 0fa5eeefe720febaf38de59a16d7aff3a45a45a28b24201ff85cb9677438dc13
PINS             233 7a89d7c67370ffde1bccc8aab3041174fa40344ea74c5be134775fc16d2d7847
SPECIALNETS        2 37cd30bcdeca29e4f1c30129947ea09436ebf27cd0ad257f1063f732bbe2a319
NETS           40642 4a8f1a64f7d1262ab2ba101f929b469013ebbe2e0646d99520d33768bd73acad
