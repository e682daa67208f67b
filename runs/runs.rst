Run table
=========

Each row is a run of the flow at the commit named. Setup figures are at SS
with 5% OCV and the specification's uncertainty, hold at FF. The loop column
is the worst slack of the precoder's one-tap loop (Y to Y) and of its Y to D
stage, over both lanes. Cells count every standard cell (taps included after
the floorplan) and the area leaves out the eight SRAMs (5,618 um2).
Rows up to global routing are timed on estimated wires. The sign-off rows
and run 09's route and ECO rows are timed on wires extracted from the routed
database, the route row before the ECO stage changes anything. Sign-off rows
give the worst slack of both modes, and the router and deck violations.
The sign-off row of ``0cc0a21`` is the trial run of the spares, whose
clocks check failed on clock-pin slew (run 14's record). The rows of
``c22ba17`` (run 16) repeat those of ``c846d35`` exactly, because the flow
rebuilt the same layout, and so do the first seven of ``88ec977`` (run 18).
Its last two rows are metal revision 1, the ECO on that final database and
the stepping's sign-off; the loop column there comes from the own checks.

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
22de983    20      sign-off    +180.8     0       -1.8      \-        \-           0       52,619  7,065     08
f974a14    20      placement   +214.8     0       -11.5     \-        214.8/464.2  \-      47,319  6,534     09
f974a14    20      clock tree  +195.3     0       +13.9     \-        195.3/444.4  \-      52,213  7,033     09
f974a14    20      groute      +144.1     0       +10.6     0         144.1/410.3  \-      \-      \-        09
f974a14    20      route       +186.6     0       +7.0      0         186.6/431.0  0       52,225  7,034     09
01dc698    20      ECO         +71.8      0       +9.8      \-        189.7/265.5  \-      52,225  7,034     09
e89bb90    20      sign-off    +71.8      0       +9.8      \-        189.7/265.5  0       52,225  7,034     10
ed34bea    20      synthesis   \-         \-      \-        \-        \-           \-      47,458  6,248     11
ed34bea    20      placement   +214.8     0       -11.5     \-        214.8/464.2  \-      47,319  6,534     11
ed34bea    20      clock tree  +195.3     0       +13.9     \-        195.3/444.4  \-      52,213  7,033     11
ed34bea    20      groute      +144.1     0       +10.6     0         144.1/410.3  \-      \-      \-        11
ed34bea    20      route       +186.6     0       +7.0      0         186.6/431.0  0       52,225  7,034     11
ed34bea    20      ECO         +71.8      0       +9.8      \-        189.7/265.5  \-      52,225  7,034     11
ed34bea    20      sign-off    +71.8      0       +9.8      \-        189.7/265.5  0       52,225  7,034     11
7f83eef    20      synthesis   \-         \-      \-        \-        \-           \-      47,458  6,248     13
7f83eef    20      placement   +214.8     0       -11.5     \-        214.8/464.2  \-      47,319  6,534     13
7f83eef    20      clock tree  +195.3     0       +13.9     \-        195.3/444.4  \-      52,213  7,033     13
7f83eef    20      groute      +144.1     0       +10.6     0         144.1/410.3  \-      \-      \-        13
7f83eef    20      route       +186.6     0       +7.0      0         186.6/431.0  0       52,225  7,034     13
7f83eef    20      ECO         +71.8      0       +9.8      \-        189.7/265.5  \-      52,225  7,034     13
7f83eef    20      sign-off    +71.8      0       +9.8      \-        189.7/265.5  0       52,225  7,034     13
0cc0a21    20      placement   +217.4     0       -11.7     \-        217.4/441.3  \-      48,040  6,617     14
0cc0a21    20      clock tree  +209.5     0       +11.4     \-        209.5/434.0  \-      53,105  7,132     14
0cc0a21    20      groute      +165.5     0       +10.4     0         165.5/405.7  \-      \-      \-        14
0cc0a21    20      route       +196.4     0       +2.8      0         196.4/426.0  0       53,120  7,134     14
0cc0a21    20      ECO         +66.0      0       +8.8      \-        198.0/262.0  \-      53,120  7,134     14
0cc0a21    20      sign-off    +66.0      0       +8.8      \-        198.0/262.0  0       53,120  7,134     14
c846d35    20      synthesis   \-         \-      \-        \-        \-           \-      47,496  6,252     14
c846d35    20      placement   +217.4     0       -11.7     \-        217.4/441.3  \-      48,040  6,617     14
c846d35    20      clock tree  +209.5     0       +13.4     \-        209.5/433.4  \-      52,882  7,115     14
c846d35    20      groute      +165.5     0       +11.6     0         165.5/404.7  \-      \-      \-        14
c846d35    20      route       +197.1     0       +3.2      0         197.1/431.2  0       52,890  7,116     14
c846d35    20      ECO         +63.0      0       +11.8     \-        198.7/267.5  \-      52,890  7,116     14
c846d35    20      sign-off    +63.0      0       +11.8     \-        198.7/267.5  0       52,890  7,116     14
c22ba17    20      synthesis   \-         \-      \-        \-        \-           \-      47,496  6,252     16
c22ba17    20      placement   +217.4     0       -11.7     \-        217.4/441.3  \-      48,040  6,617     16
c22ba17    20      clock tree  +209.5     0       +13.4     \-        209.5/433.4  \-      52,882  7,115     16
c22ba17    20      groute      +165.5     0       +11.6     0         165.5/404.7  \-      \-      \-        16
c22ba17    20      route       +197.1     0       +3.2      0         197.1/431.2  0       52,890  7,116     16
c22ba17    20      ECO         +63.0      0       +11.8     \-        198.7/267.5  \-      52,890  7,116     16
c22ba17    20      sign-off    +63.0      0       +11.8     \-        198.7/267.5  0       52,890  7,116     16
88ec977    20      synthesis   \-         \-      \-        \-        \-           \-      47,496  6,252     18
88ec977    20      placement   +217.4     0       -11.7     \-        217.4/441.3  \-      48,040  6,617     18
88ec977    20      clock tree  +209.5     0       +13.4     \-        209.5/433.4  \-      52,882  7,115     18
88ec977    20      groute      +165.5     0       +11.6     0         165.5/404.7  \-      \-      \-        18
88ec977    20      route       +197.1     0       +3.2      0         197.1/431.2  0       52,890  7,116     18
88ec977    20      ECO         +63.0      0       +11.8     \-        198.7/267.5  \-      52,890  7,116     18
88ec977    20      sign-off    +63.0      0       +11.8     \-        198.7/267.5  0       52,890  7,116     18
88ec977    20      metal ECO   +63.0      0       +11.8     \-        198.7/267.5  0       52,890  7,116     18
88ec977    20      sign-off    +63.0      0       +11.8     \-        198.7/267.5  0       52,890  7,116     18
c07a59a    20      ECO         +63.0      0       +11.8     \-        198.7/267.5  \-      52,890  7,116     19
c07a59a    20      sign-off    +63.0      0       +11.8     \-        198.7/267.5  0       52,890  7,116     19
c07a59a    20      metal ECO   +63.0      0       +11.8     \-        198.7/267.5  0       52,890  7,116     19
c07a59a    20      sign-off    +63.0      0       +11.8     \-        198.7/267.5  0       52,890  7,116     19
81b2d14    20      ECO         +63.0      0       +11.8     \-        198.7/267.5  \-      52,890  7,116     20
81b2d14    20      sign-off    +63.0      0       +11.8     \-        198.7/267.5  0       52,890  7,116     20
81b2d14    20      metal ECO   +63.0      0       +11.8     \-        198.7/267.5  0       52,890  7,116     20
81b2d14    20      sign-off    +63.0      0       +11.8     \-        198.7/267.5  0       52,890  7,116     20
=========  ======  ==========  =========  ======  ========  ========  ===========  ======  ======  ========  ========

Run 19 (``c07a59a``) rebuilt release 1.1 and metal revision 1 with the same
figures as run 18 in every stage; its ECO and sign-off rows are listed.
Run 20 (``81b2d14``) rebuilt them again with the same netlists, DEFs and
stage reports as run 19, byte for byte.

1 GHz grade
-----------

The 1 GHz grade (``pollux_thp_1ghz``, ``core_clk`` at 1.0 ns) in its own
build folder, with the columns as above. Its synthesis is release 1.1's
netlist. The rows of ``821b284`` are the first try of run 19, which the
sign-off's electrical check stopped on three slew misses after the ECO
stage's RVT swap; up to the route they equal the record run's. Run 20
(``81b2d14``) rebuilt the grade with run 19's netlist, DEF and stage
reports, byte for byte.

=========  ======  ==========  =========  ======  ========  ========  ===========  ======  ======  ========  ========
Commit     TAPS    Stage       WNS, ps    TNS     Hold, ps  Overflow  Loop, ps     DRC     Cells   Cell um2  Record
=========  ======  ==========  =========  ======  ========  ========  ===========  ======  ======  ========  ========
821b284    20      ECO         +33.9      0       +6.3      \-        33.9/199.1   \-      53,008  7,123     19
c07a59a    20      synthesis   \-         \-      \-        \-        \-           \-      47,496  6,252     19
c07a59a    20      placement   +30.6      0       -12.2     \-        30.6/239.3   \-      48,180  6,629     19
c07a59a    20      clock tree  +27.8      0       +13.4     \-        27.8/228.2   \-      52,983  7,121     19
c07a59a    20      groute      +1.8       0       +10.0     0         1.8/207.1    \-      \-      \-        19
c07a59a    20      route       +33.7      0       +4.0      0         33.7/222.2   0       53,008  7,123     19
c07a59a    20      ECO         +33.9      0       +6.3      \-        33.9/199.1   \-      53,008  7,123     19
c07a59a    20      sign-off    +33.9      0       +3.7      \-        33.9/199.1   0       53,008  7,123     19
81b2d14    20      ECO         +33.9      0       +6.3      \-        33.9/199.1   \-      53,008  7,123     20
81b2d14    20      sign-off    +33.9      0       +3.7      \-        33.9/199.1   0       53,008  7,123     20
=========  ======  ==========  =========  ======  ========  ========  ===========  ======  ======  ========  ========
