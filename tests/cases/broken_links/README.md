# Bad input of the link check

A front page whose links break in each way that the check looks for: a file
that does not exist, [the old plan](../../../doc/plan_old.rst), and a section
that the release notes do not have, [release 0.9](../../../doc/releases.rst#release-0-9).
A link that resolves, [the specification](../../../doc/plan.rst), passes.
