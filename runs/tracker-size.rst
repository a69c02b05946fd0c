Tracker size from the first synthesis
=====================================

The number of tracker entries per slice (``TRACKER_ENTRIES`` in the shared package, 48 to 96 accepted) moves the
slice's size most. We synthesized the slice at the slow corner with the project's synthesis script (``make
slice-synth``), once at the planned 64 entries and once at 48 entries in a scratch copy of the checkout with only
the package constant changed, and counted cells in the synthesis report.

=========  ===========  ================  ==========================================
entries    slice cells  standard-cell um2 note
=========  ===========  ================  ==========================================
48         16,336       5,840             scratch copy, package constant changed only
64         19,243       6,211             ``build/ha_slice/synth``, committed RTL
=========  ===========  ================  ==========================================

Cell counts include the four macros and the 136 clock gates. The top synthesizes to 26,868 cells with the slices
as black boxes, so the block comes to about 103,800 cells at 64 entries against the specification's estimate of
about 112,000 (24,000 per slice).

The count grows by about 180 cells per entry, so 24,000 cells per slice would need about 90 entries. We keep 64.
Each tracker entry owns one line of the line buffer, which is two ``fakeram7_64x256`` of 64 words. An entry count
above 64 needs a third and fourth line-buffer macro in every slice and the 128-word tracker macro, which the
specification's macro list (one ``fakeregfile_64x64``, one ``fakeregfile_128x64`` and two ``fakeram7_64x256`` per
slice, 24 in all) and its floorplan do not allow. Below 64 the slice moves further from its estimate. 64 is the
largest entry count that keeps the specification's macros, and it is the nearest to 24,000 cells among those.

``TRACKER_ENTRIES = 64`` stays the default of the package and of ``ha_slice``, and no instance overrides it.

Not checked: the 48-entry copy was synthesized only, not simulated or placed.
