Run 12: first release run of 1.1, stopped in the ECO
=====================================================

A fresh clone of commit 92b248d with an empty build folder, then ``make signoff
SIGNOFF_FLAGS=--release`` (eight threads for the layout, four jobs for the
sign-off command). It stopped with exit status 2 after 1,430 s, before any
view, project check or sign-off check of release 1.1 had run.

What ran
--------

- Release 1.0's base was rebuilt by the unchanged 1.0 targets, through the
  sign-off command's extraction for the timing ECO, the fill and the GDS. The
  base check found the final DEF's SHA-256 equal to the reference
  (``e33d6ba8...``) and the tool versions equal to the recorded ones.
- The ECO stages ran from the synthesis of the patched RTL through the logic
  difference (the ten register inputs of the APB bridge's response), the cell
  edits, the spare groups, the scratch route and the splice.
- The last ECO stage, ``6_final`` (fillers and supply connections), ended its
  script and the stage runner stopped the build: ``6_final.odb`` had not been
  written.

Cause and fix
-------------

The fill script of the ECO wrote its database under the name of the route
stage (``6_2_route.odb``), while make and the stage runner expect the stage's
own name. The development build had not shown it, since an earlier hand copy of
``6_final.odb`` stood in its build folder. Commit 3d15c6c makes the script write
``6_final.odb`` and ``6_final.def`` under the stage name; rebuilt from the same
inputs, the new ``6_final.def`` was byte-identical to that of the development
build.

Commit 6b5fe06 then reordered ``make signoff`` so that the views of both
releases are built side by side and the project's checks of the ECO layout run
before the 1.1 sign-off. Run 13 is the first run of that order as a whole,
and run 14 the release run of 1.1.
