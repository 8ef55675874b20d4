# digest of the release 1.1 layout's DEF by section (count, sha256), without comment lines
# written by scripts/layout_digest.py from the layout rebuilt from commit 3899ff5
DIEAREA            1 0dce210e821ff11d80b9e3f0bcce4c7c2879fb3432dd9bbadc3b298db8129201
ROW              516 c62e8eb4ac9b27bcf6c5353cc6bae2d385b79a6971e21db28b721a56b363d3d7
TRACKS            14 ede6c66274f687854520db25ad6b53811addcc9520e9fdc18ad45b67b1f433ef
VIAS              17 56787818a869860be44dae427f448df15831f05321a5a38faeaf8b01052cc4c7
COMPONENTS    113737 3f85395a4c6f69bdd3e826feca7b0a796ee78d11653a38e14c4acb2ff59d1369
PINS             233 7a89d7c67370ffde1bccc8aab3041174fa40344ea74c5be134775fc16d2d7847
SPECIALNETS        2 37cd30bcdeca29e4f1c30129947ea09436ebf27cd0ad257f1063f732bbe2a319
NETS           40277 36448af4c622ff87f9534635e47246caabc9ef92f73b419d6c5e0e61137af7f8
