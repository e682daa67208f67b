Run table
=========

Each row is a run of the flow at the commit named. Setup figures are at SS
with 5% OCV and the specification's uncertainty, hold at FF. The loop column
is the worst slack of the precoder's one-tap loop (Y to Y) and of its Y to D
stage, over both lanes. Cells count every standard cell (taps included after
the floorplan) and the area leaves out the eight SRAMs (5,618 um2).

=========  ======  ==========  =========  ======  ========  ========  ===========  ======  ======  ========  ========
Commit     TAPS    Stage       WNS, ps    TNS     Hold, ps  Overflow  Loop, ps     DRC     Cells   Cell um2  Record
=========  ======  ==========  =========  ======  ========  ========  ===========  ======  ======  ========  ========
c39924f    12      synthesis   \-         \-      \-        \-        \-           \-      35,379  4,550     01
c39924f    16      synthesis   \-         \-      \-        \-        \-           \-      41,151  5,306     01
c39924f    20      synthesis   \-         \-      \-        \-        \-           \-      46,958  6,098     01
c39924f    16      placement   +244.7     0       -15.7     \-        244.7/494.9  \-      41,819  5,746     02
c5c30c4    20      synthesis   \-         \-      \-        \-        \-           \-      47,432  6,138     01
c5c30c4    20      placement   +199.4     0       -15.0     \-        199.4/435.1  \-      47,404  6,546     03
8ca53b9    20      clock tree  +194.5     0       +10.8     \-        194.5/427.7  \-      50,678  6,924     04
8ca53b9    20      placement   +182.5     0       -12.1     \-        182.5/443.5  \-      47,330  6,535     05
994c766    20      clock tree  +171.2     0       +13.0     \-        171.2/418.0  \-      52,601  7,064     06
994c766    20      groute      +139.0     0       +8.6      0         139.0/387.3  \-      \-      \-        07
1a4d536    20      route       \-         \-      \-        0         \-           0       \-      \-        07
=========  ======  ==========  =========  ======  ========  ========  ===========  ======  ======  ========  ========
